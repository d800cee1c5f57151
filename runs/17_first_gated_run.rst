Run 17: first run of the gated design
=====================================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit 94f5d0e,
build folder empty, from 15:15 to 16:40 UTC on 2026-12-22 for the flow and
the views. This was the first run of the design with register-level clock
gating from the RTL to the hand-off views: 45 group gates over 4,284 flops of
the RTL beside the trace domain's gate. It did not sign off, and the three
causes were fixed for run 18.

**Result: SIGNOFF FAIL**, on the IR drop and clock checks::

    SIGNOFF FAIL next_fetch_predictor (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flow
----

The clock tree stage met its 370 ps stop with 351.2 ps on placement
estimates. The router reached no marker at its eighth iteration (16,750,
3,905, 3,165, 356, 124, 102, 80, 0), and the threshold-voltage swaps found
nothing to swap, so their third round was skipped. Stage times: placement
321 s, clock tree 365 s, routing 2,728 s, swaps 385 s.

=============================  ============  ============  ============
Timing (ps)                    Tree stage    Global route  Extracted
=============================  ============  ============  ============
setup, slow, after repair      -11.6         -46.6 (63 ps  +12.6
                                             margin)
hold, fast, after repair       +12.0         +7.1          +6.9
=============================  ============  ============  ============

Sign-off figures
----------------

=============================  ==========================================
Figure                         Run 17
=============================  ==========================================
setup, SS                      +12.6 ps
hold, FF                       +6.9 ps
power, peak workload           73.79 mW (goal at most 77.5 mW)
IR drop                        VDD 1.01%, VDD_TRACE 1.00%, VSS not judged
port skew, SS                  58.8 ps, over 55.55 ps (one register)
clock slew, TT                 74.7 ps, over 60 ps (13 pins)
insertion (own check)          333.9 ps worst of 5,831 sinks
=============================  ==========================================

Causes
------

*Bump file out of date.* PD_TRACE is sized from the trace domain's cell
area, which clock gating reduced, so its north edge moved from 113.94 to
109.08 um, and six VSS strap points at y = 106 um left the power grid. The
committed ``signoff/next_fetch_predictor.bumps.toml`` still named them.
``check-bumps`` failed on it, and sign-off's IR check stopped on VSS with
"power.sources: ['M9', 101.36, 106.0] lies on no wire of VSS". The file was
regenerated with ``make bumps`` (commit 7ca798c).

*Port skew.* The retire port register
``u_trace_domain/fill.builder.next_address1_q[37]`` was clocked 58.8 ps after
the mean arrival at SS (57.3 ps at TT and FF). With most registers behind
group gates, the registers left on the trace domain's tree are sparse. Its
branch buffer drove 16 leaves over 70 fF with 73 ps of slew, and the leaf far
from it took 107 ps. The tree stage now swaps the branch buffer above a leaf
whose registers arrive more than 45 ps after the mean to a BUFx24. On this
run's scan database that moved the worst trace-domain register from 351.2 to
344.8 ps at the tree stage. Feeding the late leaves from one level higher
was tried first on the same database and rejected, because it loaded that
level and made the SRAM clock pins 20 ps later (365 ps).

*Clock slew.* The leaf buffers under the group gates were BUFx4, and one
leaf over the spread engine rows (``fill.engine.rows_q``) gave 74.7 ps of
slew at TT against the 60 ps limit. The leaves are now BUFx8.

Own checks
----------

Passed with their faults: outline, SLVT, insertion, gates, control-x, power
cycle, scan shift (trace domain on, off and on), model fault, floorplan
fault, and ``make gating``. Failed:

* ``check-bumps``, for the reason above.
* ``check-floorplan``, on utilization: 51.5% of the core for netlist cells
  and macros against 54% within 2%. The outline is fixed at RTL freeze, and
  gating removed the enable muxes. This commit had no pending row for it,
  and the check read no pending list yet.
* ``check-model``: the fetch port's outputs read up to 3.9 ps (slow) and
  5.1 ps (fast) more optimistic on the model than on the block, against
  3 ps. The inputs were equal. Release 1.0 read within 2.4 ps. The cause was
  not analysed.

Clock gating figures of this run: ``make gating`` gave an ENA setup slack of
+22.7 ps at SS and a hold slack of +91.5 ps at FF in func_on and func_iso.
The views stage's fast session, with the inputs undriven, read +9.9 ps of
hold, and +12.4 ps at the worst input (``scan_aon_in[0]``).

Power by part at the peak workload, from ``make power-groups`` on this run's
final database (equal to sign-off's 73.79 mW): clock tree 2.20 mW, registers
3.25 mW, other logic 5.69 mW, SRAMs 62.64 mW (estimate). Gated share: 5,056
of 5,908 flops behind a gate (85.6%).

Not run or not finished
-----------------------

* ``make -j2 formal-mutants`` failed on this commit's proof set. The whole
  fill-unit proof of survivor 22 and its fault ended undecided at 1800 s
  (frames 19 and 37), while the other proofs held and their faults were
  caught. The two-part proofs of survivors 22 and 93 came after this commit
  (70fa3ee). On commit c20dbb8 ``make -j2 formal-mutants`` passed in 6 min
  15 s, with every proof held and every fault caught.
* The sign-off script ended with "18 passed, 5 failed": the command,
  ``check-bumps``, ``check-floorplan``, ``check-model`` and the proofs.
* The record check could not compare, because the run wrote
  ``runs/signoff.csv`` (RECORD=1).
