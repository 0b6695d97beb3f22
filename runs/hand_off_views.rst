Hand-off views read back
========================

The first read-back of the hand-off views ran on the finished layouts of the second sign-off
(frozen block, layout of commit d3be0c7) and of the kit update (scripts of commit ffda061), with
the views rewritten by ``flow/scripts/views.tcl`` of commit 98433b3. ``scripts/check_views.py``
reads each view set as chip integration would: the LEF into a fresh OpenROAD session with the
kit's technology LEF, each Liberty model into OpenSTA through a wrapper that instantiates the
block, the netlist linked against the kit and the memory views, and the GDS in KLayout.

Abstract
--------

The abstract that ``write_abstract_lef -bloat_occupied_layers`` wrote had one obstruction over the
whole block on every layer that carries a shape, M7, M8 and M9 included::

    LAYER M7 ;
     RECT  0 0 222.048 138.24 ;

Read back, it failed two items, so the chip router could have used none of the reserved M7 tracks
and could not have reached the supply straps::

    FAIL lef_supply: 65 VDD/VSS shapes on M8/M9; M8 OBS [0.0, 0.0, 222.048, 138.24] over VDD/VSS
         straps; M9 OBS [0.0, 0.0, 222.048, 138.24] over VDD/VSS straps
    FAIL lef_m7_bands: 42 bands of 28 tracks every 84 (pitch 0.064 um); 42 overlaps: band 0 x
         0.0-1.76 under OBS [0.0, 0.0, 222.048, 138.24]; ...

``flow/scripts/abstract.py`` now rewrites those three layers of the bloated abstract. M7 is
obstructed only between the reserved bands, one M7 spacing (32 nm) clear of each, and M8 and M9
everywhere except on the straps and one spacing around them. Before writing, it checks that every
M7 shape of the layout (routed wires, vias and the supply stacks) lies inside the M7 obstruction
and every M8 and M9 shape inside a strap, and stops otherwise. On the frozen layout::

    abstract: 42 reserved M7 bands, from x = 0.0 to 222.048 um
    abstract: 81089 M7 shapes lie between the bands
    abstract: M8: 25 strap shapes, 76 obstruction rectangles
    abstract: M9: 40 strap shapes, 43 obstruction rectangles

The kit update's layout has 81,168 M7 shapes, all between the bands. CI runs the writer and the
LEF read-back on the placed block, and both on bad inputs: a supply wire laid in the second band
(``tests/cases/damage_abstract.tcl``) stops the writer, and a small LEF with an M7 obstruction
over band 3 (``tests/cases/abstract_reserved_band.lef``) fails ``lef_m7_bands``.

Read-back results
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - frozen block
     - kit update
   * - LEF size, pins, pin edges and layers
     - 222.048 x 138.24 um, 359 of 359 pins
     - same
   * - supply pins and M7 bands
     - 65 strap shapes free, 0 overlaps with 42 bands
     - same
   * - M1 to M6 covered
     - yes
     - yes
   * - Liberty arcs, slow and fast
     - 578 arcs each
     - 578 arcs each
   * - fast model faster than slow
     - 124 clock-to-output arcs and the worst setup
     - same
   * - lane inputs, worst slack at 0.4 ns (slow)
     - +366.0 ps
     - +361.4 ps
   * - cluster outputs, worst slack at 0.5 ns (slow)
     - +340.9 ps
     - +341.5 ps
   * - netlist link
     - 76,837 instances of 150 masters
     - 76,837 instances of 148 masters
   * - GDS top cell
     - ``bottrop_clu``, bounding box equal to the die
     - same

The port budgets are counted from the mean clock arrival at the registers, and the integration
notes have the chip balance its tree to the clock-pin latency in the model (362.8 ps rising at the
slow corner). The budget item therefore times the model with ideal clocks, which takes the
model's clock tree path off each arc. Timed from the clock pin without that balance, the cluster
outputs would miss by 21.9 ps (frozen) and 26.7 ps (kit update), and the lane inputs would gain
about 300 ps. The check prints both figures.

``apb_paddr[1:0]`` and ``apb_penable`` have no arcs, because they drive nothing: the APB slave
starts a transfer on ``apb_psel`` and takes word addresses only. The check accepts a missing arc
only on a port without a load in the netlist and names those ports.

Not checked
-----------

The read-back does not read the SPEF or the SDC files, checks hold arcs for presence and not for
value, compares setup between the corners only at the worst port of each clock, and checks only
the top cell and outline of the GDS. The netlist is linked with the slow Liberty only.
