..
   ============================================================================
   runs.rst  Table of the BLC block's runs
   ============================================================================

Runs of the BLC block
=====================

Each run below decided something or is the source of a figure in the
README. A run is named by a letter for its kind (b for the bench and
function checks, p for the flow to placement, r for a run with its own
record) and a number. Slack figures are at the slow corner, 1.08 V and
125 C. A dash means that the run did not reach the stage that measures the
figure.

.. table:: Runs

   =====  ========  ===============  ===========  =========  ==========  ========  ======  ============  ===============================
   Run    Commit    Stage reached    Setup WNS    TNS        Hold WNS    Overflow  DRC     Cell area     Record
   =====  ========  ===============  ===========  =========  ==========  ========  ======  ============  ===============================
   r01    8024524   synthesis        -            -          -           -         -       629,000 um2   r01_sizing.rst (TAPS = 4)
   r02    62b1a09   bench            -            -          -           -         -       -             r02_random_start.rst
   r03    62b1a09   clock switch     -            -          -           -         -       -             r03_clock_switch.rst
   b01    ad07a69   bench, mutants   -            -          -           -         -       -             this table
   p01    ad07a69   placement        +0.049 ns    0          -0.365 ns   -         -       480,076 um2   p01_placement.rst
   r04    4fc12e0   clock tree       +0.000 ns    0          +0.050 ns   -         -       54.9% util    r04_clock_tree.rst
   r05    4fc12e0   route, GDS       -2.242 ns    -68.37 ns  -0.183 ns   0         0       641,700 um2   r05_route.rst
   s01    f37d7ce   sign-off         -1.536 ns    see s01    -0.285 ns   0         0       640,672 um2   s01_signoff.rst
   s02    4fc12e0   sign-off         -2.727 ns    see s01    -0.134 ns   0         0       640,824 um2   this table
   r06    0a74435   route, GDS       -0.823 ns    -35.22 ns  -0.163 ns   0         0       -             r06_closure.rst
   s03    0a74435   sign-off         -1.472 ns    -88.23 ns  -0.122 ns   0         0       642,517 um2   this table
   r07a   0a74435   global route     -5.225 ns    -          -           11        -       -             r07_channels.rst
   r07b   0a74435   route            -0.218 ns    -2.28 ns   -0.256 ns   0         0       -             r07_channels.rst
   r07c   6e2d093   route, ECO       +0.050 ns    0          +0.041 ns   0         0       -             r07_channels.rst
   s04    b0ab18d   sign-off         +0.149 ns    0          +0.066 ns   0         0       661,303 um2   s04_signoff.rst
   s05    95435f3   ECO (stopped)    -0.562 ns    -8.34 ns   -0.199 ns   0         -       -             s04_signoff.rst
   r08    07dae20   ECO round        -            -          -           0         8       -             s06_signoff.rst
   s06    906293f   sign-off         +0.224 ns    0          +0.069 ns   0         0       661,889 um2   s06_signoff.rst
   s07    d28ebba   sign-off         +0.275 ns    0          +0.073 ns   0         0       662,256 um2   s06_signoff.rst
   s08    1e7d736   ECO (crashed)    -0.710 ns    -4.90 ns   -0.038 ns   0         -       -             s06_signoff.rst
   r09    1e7d736   ECO round        +0.070 ns    0          +0.050 ns   -         0       -             s09_signoff.rst
   s09    06fc993   sign-off         +0.248 ns    0          +0.074 ns   0         0       663,744 um2   s09_signoff.rst
   s10    d44a3ea   sign-off         +0.248 ns    0          +0.074 ns   0         0       663,744 um2   s09_signoff.rst
   s11    f6baf7d   sign-off         +0.248 ns    0          +0.074 ns   0         0       663,744 um2   s09_signoff.rst
   s12    5356139   sign-off         +0.248 ns    0          +0.074 ns   0         0       663,744 um2   s12_release.rst
   s13    c71abac   sign-off         +0.248 ns    0          +0.074 ns   0         0       663,744 um2   s12_release.rst
   rel1   b46af5a   release          +0.248 ns    0          +0.074 ns   0         0       663,744 um2   s12_release.rst
   e1     7b55c96   ECO sign-off     -            -          -           -         -       -             s14_release_1v1.rst
   e2     7b55c96   ECO sign-off     +0.248 ns    0          -0.330 ns   -         0       664,588 um2   s14_release_1v1.rst
   e3     1bd1160   ECO sign-off     +0.248 ns    0          +0.073 ns   -         1       664,588 um2   s14_release_1v1.rst
   e4     e119ff9   ECO sign-off     +0.245 ns    0          +0.075 ns   -         0       664,588 um2   s14_release_1v1.rst
   s14    9484dc9   sign-off, both   +0.245 ns    0          +0.075 ns   0         0       664,588 um2   s14_release_1v1.rst
   s15    95fdf7f   sign-off, both   +0.245 ns    0          +0.075 ns   0         0       664,724 um2   s14_release_1v1.rst
   rel2   9aa62a0   release, both    +0.245 ns    0          +0.075 ns   0         0       664,724 um2   s14_release_1v1.rst
   c15    d73693d   clock tree       +0.052 ns    0          +0.050 ns   -         -       -             s16_release_1v2.rst
   s16    02f0b79   sign-off         +0.143 ns    0          +0.037 ns   0         0       628,100 um2   s16_release_1v2.rst
   s17    d030951   sign-off         +0.310 ns    0          +0.045 ns   0         0       628,664 um2   s17_release_1v2.rst
   t17b   2d5e385   route            -0.205 ns    -0.205 ns  -0.037 ns   -         -       -             s17_release_1v2.rst
   t17c   8358e2f   route, ECO       -0.286 ns    -0.365 ns  -0.048 ns   -         -       -             s17_release_1v2.rst
   s18    b95a3d2   ECO (stopped)    -            -          -           -         -       -             s17_release_1v2.rst
   s19    f368aef   ECO (stopped)    -1.640 ns    -          -0.109 ns   -         -       -             s17_release_1v2.rst
   s20    6749cd9   sign-off         +0.304 ns    0          +0.038 ns   0         0       628,817 um2   s17_release_1v2.rst
   s21    a5e567e   sign-off         +0.304 ns    0          +0.038 ns   0         0       628,817 um2   s17_release_1v2.rst
   rel3   556ff3c   release          +0.304 ns    0          +0.038 ns   0         0       628,817 um2   s17_release_1v2.rst
   t22a   41c37fe   timing, capture  +0.304 ns    0          +0.038 ns   -         -       628,817 um2   s22_release_1v3.rst
   s22    41c37fe   sign-off         +0.318 ns    0          +0.036 ns   0         0       629,125 um2   s22_release_1v3.rst
   s23    cdb7af4   sign-off         +0.318 ns    0          +0.036 ns   0         0       629,125 um2   s22_release_1v3.rst
   rel4   760d6c2   release          +0.318 ns    0          +0.036 ns   0         0       629,125 um2   s22_release_1v3.rst
   d24a   760d6c2   global route     -0.360 ns    -          +0.003 ns   0         -       -             s24_release_1v3.rst
   d24b   b48c155   global route     -0.266 ns    -          +0.007 ns   0         -       -             s24_release_1v3.rst
   s24    15715df   view check       +0.214 ns    0          +0.019 ns   0         -       -             s24_release_1v3.rst
   s25    71774d1   closing round    +0.200 ns    0          +0.059 ns   0         -       -             s24_release_1v3.rst
   c25    80159fd   closing stage    +0.292 ns    0          +0.019 ns   0         -       -             s24_release_1v3.rst
   s26    80159fd   sign-off         +0.292 ns    0          +0.019 ns   0         0       630,192 um2   s24_release_1v3.rst
   rel5   f314153   release          +0.292 ns    0          +0.019 ns   0         0       630,192 um2   s24_release_1v3.rst
   d27a   191689c   detailed route   +0.010 ns    0          +0.051 ns   0         -       -             s27_release_1v4.rst
   d27b   e9cf505   detailed route   -            -          -           -         -       -             s27_release_1v4.rst
   d27c   7a0b471   synthesis        -            -          -           -         -       -             s27_release_1v4.rst
   b27    47735f9   bench, mutants   -            -          -           -         -       -             s27_release_1v4.rst
   s27    47735f9   sign-off         +0.311 ns    0          +0.047 ns   0         0       637,979 um2   s27_release_1v4.rst
   s28    9392ee9   sign-off         +0.321 ns    0          +0.051 ns   0         0       637,391 um2   s27_release_1v4.rst
   d29a   c6cae74   placement        -0.323 ns    -0.525 ns  -0.585 ns   -         -       -             s29_release_1v5.rst
   d29b   73c374c   sign-off         +0.322 ns    0          +0.051 ns   0         0       663,700 um2   s29_release_1v5.rst
   b29    614cc49   bench, mutants   -            -          -           -         -       -             s29_release_1v5.rst
   s29    ceceb46   views (stopped)  +0.301 ns    0          +0.045 ns   0         -       -             s29_release_1v5.rst
   b30    cc65fa8   bench, mutants   -            -          -           -         -       -             s29_release_1v5.rst
   s30    a763a52   sign-off         +0.290 ns    0          +0.048 ns   0         0       645,413 um2   s29_release_1v5.rst
   s31    1045c8d   sign-off         +0.290 ns    0          +0.048 ns   0         0       645,413 um2   s29_release_1v5.rst
   s32    1045c8d   sign-off         +0.290 ns    0          +0.048 ns   0         0       645,413 um2   s29_release_1v5.rst
   d33    1c3a632   route (stopped)  -            -          -           -         -       -             s33_release_1v6.rst
   b33    307d161   bench, mutants   -            -          -           -         -       -             s33_release_1v6.rst
   s33    307d161   sign-off         +0.313 ns    0          +0.046 ns   0         0       642,572 um2   s33_release_1v6.rst
   c33    14db949   close (stopped)  -            -          -           -         -       -             s33_release_1v6.rst
   c33b   84c41e1   sign-off         +0.313 ns    0          +0.046 ns   0         0       642,599 um2   s33_release_1v6.rst
   s34    84c41e1   sign-off         +0.313 ns    0          +0.046 ns   0         0       642,599 um2   s33_release_1v6.rst
   =====  ========  ===============  ===========  =========  ==========  ========  ======  ============  ===============================

Run b01 is the function part of ``make ci`` in a clean clone at commit
ad07a69. It gave bench PASS in all twelve runs, 98.8% line and 97.4% branch
coverage, and 28 of 30 drawn mutants and 20 of 20 control mutants caught.
Its two survivors are open. One holds the enable of SRAM AVG1 at one,
which only adds reads while the bank is idle, and the other breaks the
test-mode input of the clock multiplexer that feeds the ``ref_b``
synchronizer, which shows only in scan shift.

Run p01 is the flow part of the same ``make ci``. Its setup WNS is func_a's
with ideal clocks and parasitics estimated from placement. func_b had
+2.637 ns and shift +26.752 ns, and the hold figure is before the clock tree
and any hold repair. The cell area is the synthesized logic without buffers
and ties.

Run r04 measured timing on placement estimates after the clock tree and
repair, and its hold figure is at the fast corner. Run r05 is the flow's own
timing on extracted routed wires. Run s01 is signoff's whole run, whose
hold figure is at the fast corner, and its DRC count is signoff's main rules.

Run s02 repeated the whole run on the final database of commit 4fc12e0, in
out folder build/signoff/full2. Its misses were those of s01, with func_a at
-2.727 ns and func_b at -0.139 ns of setup, and its lock check refused the
pin reference that commit da4c3de had put on the scan budgets. Run r06 gives
the flow's own extracted timing, with hold at the fast corner.

Run s03 is the whole sign-off run, with ``--record``, on the final database
that run r06 built (out folder build/signoff/full3). It passed 25 checks,
among them gatesim, equiv, rtl, structure, crossings, parasitics, power,
ir (0.24%), routing, drc (0 markers) and lvs, and failed antenna (17 nets),
slack (func_a setup -1.472 ns at the slow corner over 144 endpoints, hold
-0.122 ns at the fast corner, five ``corr_q`` output holds at -0.045 ns),
clocks (clock-pin slew of 410 ps at nine AVG1 read registers) and electrical
(42 slew and 12 capacitance pins). Its figures are in runs/signoff.csv and
its misses in signoff/pending. func_b setup was +1.116 ns and shift
+24.990 ns. The routed picture runs/blc_route.png is of this database.

Runs r07a and r07b are the flow from the synthesized netlist of commit
0a74435 with the repair changes of commit da9b64f, r07a on the old bank
channels and r07b on the open ones. The r07a setup figure is at global route
before repair, where it was stopped, and the r07b figures are the flow's own
on extracted wires read at the corner scales, with hold at the fast corner.
Run r07c continued r07b from the tree stage with the flow of commits
1d5443b to 6e2d093, and its figures are the flow's own after the second
func_a ECO round.

Run s04 is ``make signoff`` in a fresh clone of commit b0ab18d with an
empty build folder (out folder build/signoff/blc of that clone). Its setup
and hold figures are signoff's, with hold at the fast corner, and its
figures were recorded in runs/signoff.csv. It met timing and antennas in
every mode and failed on five open nets, four SRAM pin limits and eight
clock pins, as its record describes.

Run s05 is ``make signoff`` in the same clone at commit 95435f3, resumed
from the tree stage by the flow's digests. Its figures are the flow's own
on extracted wires before the ECO. It stopped in the first func_a ECO round
with DRT-0206 and reached no GDS.

Run r08 repeated the first func_a ECO round of run s05 with probes, from
s05's databases, and then routed every signal net again after the router
stopped. Its DRC figure is the router's count after that route, which the
next round cleared.

Runs s06 and s07 are ``make signoff`` in fresh clones of commits 906293f
and d28ebba with empty build folders. Their setup and hold figures are
signoff's, with hold at the fast corner. Run s06 failed on two open nets,
three SRAM pin limits, 48 ports without a buffer and, in the project's
clock script, 0.650 ns of ``core_clk`` skew. Run s07 passed all of these
and failed on two clock roots over the fanout limit and the port ``ref_b``.
Its figures are in runs/signoff.csv.

Run s08 is ``make signoff`` in a fresh clone of commit 1e7d736. Its
figures are the flow's own on extracted wires before the ECO, with hold at
the fast corner. Its second func_a ECO round crashed in the resizer's
setup repair, inside the global router's data, and reached no GDS.

Run r09 repeated the crashed ECO round of run s08 from s08's databases, in
ten trials of the ECO session. Its figures are trial h1's, which the flow
took over, and are the flow's own before the round's route. Its DRC figure
is the router's count after that route.

Run s09 is ``make signoff`` in a fresh clone of commit 06fc993 with an empty
build folder. Its setup and hold figures are signoff's, with hold at the
fast corner. It failed only on the pending row of the electrical check,
under which nothing failed, and ``signoff run`` on its build with the row
removed ended SIGNOFF PASS. Its figures are in runs/signoff.csv.

Run s10 is ``make signoff`` in a fresh clone of commit d44a3ea, which has
the pending list empty. It repeated every figure of s09, with an equal
runs/signoff.csv, and ended SIGNOFF PASS with 29 checks passed.

Run s11 is ``make signoff`` in a fresh clone of commit f6baf7d, whose bench
ends every run in shift mode. Its layout figures equal those of s09 and
s10, its power is 31.69 mW against 31.83 mW, and it ended SIGNOFF PASS
with 29 checks passed.

Run s12 is ``make signoff`` in a fresh clone of commit 5356139, which bounds
each Gray pointer bus by the faster of its two clocks and clears the
router's congestion markers before each ECO route. Its layout and timing
figures equal those of s11, and it ended SIGNOFF PASS with 29 checks
passed.

Run s13 is ``make signoff`` at commit c71abac in run s12's clone and build
folder. It rebuilt only the hand-off views, the new reports and the
sign-off, whose bench now catches mutant 19. It ended SIGNOFF PASS, and its
runs/signoff.csv is the record of release 1.0.

Run rel1 is ``make release`` in a fresh clone of commit b46af5a, release
1.0. It built every stage and view from an empty build folder and ended
SIGNOFF PASS under ``--release``, with its figures equal to the record. It
is the run of record.

Runs e1 to e4 are sign-offs of the release 1.1 ECO'd layout under
``signoff/blc_eco1.toml`` in one build, each after a change to the ECO stage
or the patched bench, and each from a database that the ECO stage built on
the same release 1.0 database. Run e1 stopped in signoff's netlist reader,
e2 missed hold in shift, e3 had one DRC marker and e2 and e3 failed gate
simulation of one bench run; runs/s14_release_1v1.rst gives each cause. The
e1 and e2 sources were those of commit 7b55c96 with the ECO stage as it
stood before commit 1bd1160. Runs s14 and s15 are ``make signoff`` with
both configurations. Run s14 passed with one new register on a clock net
that feeds clock gates, which the clock step of commit 95fdf7f avoids, and
run s15's figures are release 1.1's. Release 1.0's runs in the same build
gave rel1's figures. Run rel2 is ``make release`` in a clone with an empty
build folder (section 5 of its record says how it followed the commits).

Run c15 measured the clock tree on placement wires, and run s16 is the
first sign-off of release 1.2 (runs/s16_release_1v2.rst). Runs s17 to s21
closed it (runs/s17_release_1v2.rst), and their figures are at the slow
corner except the sign-off runs' hold, which is the worst of every corner.
Runs t17b and t17c ran beside run s17 in a second worktree and build
folder and were stopped, t17b once s17 routed better and t17c once s17's
sign-off had failed on two SRAM output loads alone. Run s18 stopped in its
ECO on a wrong database name, and run s19's figures are its third ECO
round's routed input. Run s20 failed sign-off on the supplies of its new
buffers, and run s21, which rebuilt the stages from the final database on,
ended SIGNOFF PASS with 29 checks passed. Its figures are release 1.2's.
Run rel3 is ``make release`` in a clean clone of commit 556ff3c, which
holds s21's record. It ended SIGNOFF PASS under ``--release`` with the
record check's 18 figures equal, and its own checks passed.

Run t22a judged the capture mode on release 1.2's final database with
``signoff run --only timing,crossings``, and run t22b, which has no row
since it reached no stage, sorted that database's clock pins of capture by
tree. Run s22 is the first build of release 1.3, with capture joined to the
flow's hold repair. Its sign-off failed the lock check alone, on a bench
package that the lock had replaced. Run s23 reused its build with the new
package and ended SIGNOFF PASS with 29 checks passed, and its figures are
release 1.3's (runs/s22_release_1v3.rst).

Run rel4 is ``make release`` in a clean clone of commit 760d6c2, which holds
run s23's record. It ended SIGNOFF PASS under ``--release`` with the record
check's 18 figures equal, and its own checks passed. It took 100 minutes on
eight threads beside other runs. Runs d24a and d24b built the read
register placement and the reset bypass to global route in build folders
of their own, and run t24a, which has no row, checked the capture clock
path through u_core_mux on d24a's database. Run s24 is the second build of
release 1.3 from synthesis, which stopped at the SDC view check with
func_a 31 ps under the setup goal. Run s25 tried a further repair round and
was stopped by hand, and run c25 (``make close``) replaced it with useful
skew. Run s26 reused their build and ended SIGNOFF PASS with 29 checks
passed. Its figures are release 1.3's (runs/s24_release_1v3.rst). The hold
figures of runs d24a to c25 are the flow's own, over the slow and fast
corners.
Run rel5 is ``make release`` in a clean clone of commit f314153, which
holds run s26's record. Every stage repeated runs s24 and c25 line for
line, and it ended SIGNOFF PASS under ``--release`` with the record check's
18 figures equal. Its clock measurement, own checks and view checks passed.
It took 114 minutes on eight threads, beside CI runs.

Run d27a is the first build of release 1.4's RTL. Its figures are the
repair's last line at global route, and it was stopped in detailed route
when the ring reset check named a register of the status transfer. Runs
d27b and d27c were stopped when tests found faults in the RTL that they
built, before any figure was read. Run b27 passed the lock, design, bench,
coverage and mutant checks at commit 47735f9. Run s27 is ``make signoff``
on the build of that commit and failed two items, the die area (2,713,386
um2 against 2,700,000 um2) and five clock pins at 164.26 ps of typical
slew (runs/s27_release_1v4.rst). Run s28 built commit 9392ee9, with the outline frozen at release
1.3's and the early clock leaves split by place, and ran the steps of
``make signoff`` on it by hand. It ended SIGNOFF PASS with 29 checks
passed, and its figures are release 1.4's.

Run d29a placed the first release 1.5 RTL, and run d29b built the next
state of it to the views and ran ``signoff run`` on a bench that was still
release 1.4's. Runs b29 and b30 passed the lock, design, bench, coverage
and mutant checks on the merged tests. Run s29 is ``make signoff`` in a
clean clone, stopped by hand in the views stage when CI found its starting
utilization at 0.533. Run s30 is ``make signoff`` in a clean clone of
commit a763a52 and failed one stale crossing entry, and run s31 signed off
its build after the entry was removed. Its figures are release 1.5's
(runs/s29_release_1v5.rst). Run s32 is ``make signoff`` of the corrected
commit in a second clean clone from an empty folder, and it repeated runs
s30 and s31 with the same record. The figures of d29a are the flow's own at
placement, those of d29b and s29 the flow's own at the closing stage, and
d29b's cell area is its sign-off's.

Run d33 built the first release 1.6 RTL and was stopped in detailed
routing when the bench found a fault in it. Run b33 passed the lock,
design, bench, coverage and mutant checks on the merged tests. Run s33 is
``make signoff`` in a clean clone of commit 307d161. Its sign-off passed,
and its clock measurement failed on a core_clk skew of 0.608 ns. Runs c33
and c33b ran the close stage with its new step for early clock sinks on a
copy of run s33's build, c33 stopped by hand. Run s34 is ``make signoff``
in a clean clone of commit 84c41e1 from an empty folder. Its figures are
release 1.6's (runs/s33_release_1v6.rst).
