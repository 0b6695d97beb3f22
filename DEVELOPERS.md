# Working on Bottrop-CLU

## Build folder

Everything generated goes in `build/`, which is not committed. Make it a link to a folder outside
the checkout, on a disk with about 40 GB free, so that a new checkout or a clean run can start
empty:

    mkdir -p /var/cache/bottrop_build && ln -sfn /var/cache/bottrop_build build

A stage reruns when the content of its inputs changes (the hashes in `build/stamps/`), not their
dates, so a kept build folder is reused where nothing changed. Remove the folder, or link a new
one, to start from nothing.

## Threads

Every layout stage runs on `THREADS` threads (8 by default and at most 8), and the detailed router
inside the route stage and the ECO stages on `ROUTE_THREADS` (12 by default and at most 14). The
placer and the router give the same layout again only at the same counts, so the recorded figures
in `runs/signoff.csv` hold at 8 and 12. Two runs of 8 threads side by side oversubscribe the
15-core machine only slightly, and a route of 12 leaves room for little else; CI gives the layout 8
cores and the function checks the rest.

## Times

From an empty build folder, the layout of the frozen block took these times in the run of the
record "Held response through a core reset": synthesis 3 minutes, floorplan to placement 11, clock
tree 5, global route 6, detailed route 47 on 12 threads, extraction and the routed repair 48 (two
attempts, see below), threshold recovery, finish and views 10. The kit update's swaps, repair and
reroute then took about 55 minutes (48 in the router, 33.4 GB at its peak), its closing, finish
and views 9, and each `make signoff-frozen` or `make signoff-eco` with the own scripts about 20.
A whole `make signoff` should therefore take about four hours at that speed. The same stages took
about twice as long on the same kind of machine in an earlier session (detailed route 2 h 40 min
on 8 threads), so the machine's speed varies between sessions. A clean-clone CI run takes 20 to 40 minutes, most of it
in placement.

The routed repair and the kit update run their detailed route again in a new session when it stops
with DRT-1231 (a pin without access point), after noting the pin; each such attempt costs a whole
ECO route.

## Release run

A release is built from a clean checkout of its commit with an empty build folder:

    git clone REPOSITORY bottrop-release && cd bottrop-release
    mkdir -p /var/cache/bottrop_release && ln -sfn /var/cache/bottrop_release build
    make signoff SIGNOFF_ARGS=--release 2>&1 | tee release.log

`--release` lets nothing stay open, and without `--record` the record check holds the main figures
to within 2 % of `runs/signoff.csv`. Run it without `-j`. The kit update's reroute peaks at about
33 GB and detailed routing at about 29 GB, so a sign-off run beside either can exhaust the 48 GB of
the machine. The run ends with the verdict of each configuration, the project's own scripts and the
read-back of each view set; every one of them must pass.
