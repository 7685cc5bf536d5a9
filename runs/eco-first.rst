.. ----------------------------------------------------------------------------
.. eco-first.rst    First run of the ECO stage on a routed database
.. ----------------------------------------------------------------------------

================================================
Run eco-first: the ECO stage on signoff-first
================================================

flow/eco.tcl repairs the routed database in four passes, func, shift,
capture and func, one session and one SDC each, with an extraction session
of its own before each pass. The first and last pass route the nets they
changed. It was run with `make eco` on a copy of the routed database of run
signoff-first (eight threads), then final.tcl and `signoff run --only
slack,electrical` on the result. The stage report (reports/8_eco.txt):

==========  ======  ======  ===========  ==========  ===============
Mode        Corner  Check   WNS before   WNS after   Failing after
==========  ======  ======  ===========  ==========  ===============
func        ss      setup   -0.507 ns    +0.039 ns   0 (was 34)
func        ff      hold    -0.027 ns    +0.057 ns   0 (was 1)
shift       ss      setup   -3.003 ns    0.000 ns    0 (was 4)
shift       ff      hold    -0.027 ns    +0.057 ns   0 (was 1)
capture     ss      setup   -1.011 ns    -0.465 ns   132 (was 186)
capture     ff      hold    +0.043 ns    +0.059 ns   0
all         ss      slew    -            -           589 pins (was 2,096)
==========  ======  ======  ===========  ==========  ===============

Sign-off's slack check on the result matched these figures. Antennas fell
from 33 nets to 0 over three rounds in the last pass.

Tool behaviour that the script works around, each with a comment in it:
extraction in the repair session broke the router's first iteration
(706,000 violations on the untouched database), so extraction has its own
session; a new session misread the router's earlier wiring (DRT-1010 and
DRT-1231, or 9,300 shorts), so nets whose wire holds extended points are
routed again along their old guides; repair_timing crashed with incremental
global routing open (GRT-0703), so incremental routing starts after repair;
after read_spef the repair took its changed nets as wireless, so it
estimates them from placement.

Open: the router ended at its 30-iteration limit with 535 violations (511
shorts, 24 spacing), mostly nets from repair_timing that the incremental
global route left without guides and that the script's box guides run
through SRAMs; 589 pins stay over the slew limit (worst 5.84 ns on a
correlator net that extracts at 0.83 pF and that repair estimates short);
splitting nets over 400 um cured most slew but added 1,200 buffers and left
the router at 2,100 violations, so it is off. The stage takes about two
hours. Clock skew after the stage, and the stage on the pass4 or later
databases, were not checked. The run's first pass used the dont_use list
before and2_0 was added.
