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

Every layout stage runs on `THREADS` threads (8 by default and at most 8). Detailed routing and
the placer give the same layout again only at the same count, so the recorded figures in
`runs/signoff.csv` hold at 8. Two runs of 8 threads side by side oversubscribe the 15-core
machine only slightly; CI gives the layout 8 cores and the function checks the rest.

## Times

On this machine with 8 threads, from an empty build folder, as measured for the release 1.1
layouts: synthesis 4 minutes, floorplan to placement 24, clock tree 13, global route 16, detailed
route 2 h 40 min, extraction, repair, threshold recovery, finish and views 25, and each
`signoff run` with the own scripts 35 to 45. The kit update's swaps and reroute took 3 h 53 min
(3 h 29 min in the router), and its closing, finish and views 10 more. A whole `make signoff`
therefore takes about nine hours, more than one working session; at release 1.0 it took 4 h 19 min
(the routes then took 1 h 22 min and 1 h 28 min). A clean-clone CI run takes 20 to 40 minutes,
most of it in placement.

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
