.. ----------------------------------------------------------------------------
.. README.rst    Table of runs of the tpk flow
.. ----------------------------------------------------------------------------

========
tpk runs
========

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold). Placed figures use estimated or global-route parasitics
with ideal clocks. A dash marks a figure that the run did not produce.

================  ========  ===========  ==============  =============  ===========  ========  =====  ===========
Run               Commit    Stage        Core WNS (ns)   Core TNS (ns)  Hold (ns)    Overflow  DRC    Cell area
================  ========  ===========  ==============  =============  ===========  ========  =====  ===========
synth-lanes (32)  046cd7c   synthesis    -               -              -            -         -      607,106 um2
synth-lanes (17)  2ff4ed9   synthesis    -               -              -            -         -      499,697 um2
place-lanes32     046cd7c   placement    -3.854          -310.0         +0.062       6,472     -      916,620 um2
place-lanes17     a607bff   placement    -1.361          -71.6          +0.054       2,670     -      779,435 um2
place-grt         78df2a6   placement    -0.401          -2.7           +0.054       2,665     -      780,283 um2
================  ========  ===========  ==============  =============  ===========  ========  =====  ===========

Records:

- synth-lanes.rst: first synthesis at 32 and 17 lanes, and the choice of 17.
- place-lanes32.rst: first full placement; the sorter held 615 of 617 failing
  endpoints.
- place-lanes17.rst: placement at 17 lanes with the two-stage sorter, with
  and without repair on global-route parasitics (runs place-lanes17 and
  place-grt).
- cts-trial.rst: stock and spine clock tree trials.
- checks.rst: the project's own checks, each seen to fail on a bad input.
