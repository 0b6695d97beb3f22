Grid stacks and the M6 width rule
=================================

The first whole sign-off found 461 markers of one DRC rule that stock blocks do not break::

   fail rule/M6.W.2: 461 of 'Max. vertical width of M6 : 640nm' at (117.33, 21.11) in bottrop_clu, ...

The kit's deck sizes every M6 shape down and up by 320 nm in y, so any M6 shape taller than 640 nm
is flagged. Rule M6.W.3 also flags a vertical width that is an even multiple of 32 nm. The power
grid's stacks from the M5 straps to the 1.6 um M8 straps were single via arrays of up to 19 rows,
and each left an M6 landing 54 nm wide and 1.552 to 1.574 um tall.

Trials
------

Each trial rebuilt the grid on the placed database of this session's first placement
(``pdngen -ripup`` and the definitions of ``flow/scripts/pdn.tcl`` with one change), listed the M6
shapes of every supply via, and estimated the static drop on VDD with ``analyze_power_grid`` as the
placement stage does (slow corner, 0.63 V, memories at 4 mW and 3 mW). The scripts were scratch
copies and are not committed. The drop figures are estimates, not the sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15

   * - stacks from M5 to M8
     - tallest M6 landing
     - drop estimate
   * - one array, 80 nm cut pitch (the first sign-off's grid)
     - 1,574 nm
     - 2.19 %
   * - core arrays of at most 4 rows, memory arrays of at most 2
     - 294 nm
     - 6.79 %
   * - all arrays of at most 4 rows
     - 294 nm, and 192 nm where an M8 strap clips a memory grid (an even multiple)
     - 4.26 %
   * - core 4 rows, memory 4 rows at 120 nm pitch
     - 414 nm
     - 4.33 %
   * - split cuts at 160 nm
     - 54 nm
     - 2.39 %
   * - split cuts at 120 nm (committed)
     - 54 nm
     - 2.22 %

Cutting the arrays down moved the worst drop onto the buffer RAMs, whose 3 mW each come up through
the memory grid's stacks (0.587 V at lane 3's buffer RAM with two-row stacks). Split cuts give every
cut its own stack with a 54 nm square landing on M6 and a 32 nm by 70 nm piece on M7. At 120 nm the
M6 landings are 66 nm apart and the M7 pieces 50 nm apart tip to tip, both above the deck's
spacings. The drop estimate is that of the full arrays. The grid stage checks that each M7 piece
sits on a free track outside the reserved bands and that none is longer than 1 um::

   [07:48:35] pdn: 74106 via stacks land on free M7 tracks
   [07:49:31] pdn: supply pins connected, grid checked

The count now includes each split M7 piece as well as each via landing. What was not run: the kit's
DRC deck on this grid alone. The next whole sign-off judges it.
