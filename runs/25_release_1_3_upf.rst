Run 25: release 1.3 with the netlist's power intent
===================================================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit feab12f,
build folder empty, with the locked limits beside the clone, started at
01:12 UTC on 2026-12-24. The flow, the ECO and their settings are those of
run 24, and the run built the same layout to the same figures. What is new
is the UPF that the ECO's views step writes and ``make check-upf``, which
reads it.

**Result: SIGNOFF PASS on both configurations, check-upf failing.** The
commands ended::

    SIGNOFF PASS next_fetch_predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS next_fetch_predictor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both compared the lock. Of the 53 steps of the sign-off script, 52 passed
and ``eco-upf`` failed: every other own check passed and caught its planted
fault, and every mutant proof held. ``runs/signoff.csv`` and the layout
picture came out identical to run 24's.

How the run went
----------------

This machine ran the flow about 2.6 times slower than run 24's (the ECO's
routing took 4,876 s against 1,858 s at the same ten threads). To finish in
the session, the sign-off script was stopped at 05:01, after release 1.2's
part had passed in full, while the ECO's make went on. Once the ECO's views
were written (06:48), the ECO's part of the script, the same make targets
with the same arguments, ran by hand in three lanes beside the ECO's
sign-off command. The first lane's make was given no thread count, so its
stamps saw a changed setting and it began to rebuild release 1.2's
synthesis, floorplan and power grid. Its check was stopped in placement and
the lane's checks were run again at ``THREADS=10`` with release 1.2's ECO
database held as built (``make -o build/flow/eco.odb``). The first lane
itself kept going, though: its next check, again without a thread count,
rebuilt release 1.2's placement and scan databases and was in the clock
tree stage when it was found and stopped at 07:21, after every result
below. Release 1.2's routed, ECO and final databases (written by 03:12) and
every ECO database were not touched, and these are all that the ECO's
checks and sign-off read. Release 1.2's own sign-off had ended before any
of it. The log of ``eco-floorplan-fault`` was written by both lanes at once;
its result (pass) is the second lane's make's exit status.

``check-upf`` then showed two faults of the UPF writer of feab12f: for
``scan_trace_out[0]`` it named the buffer ``wire19632``, which lies outside
the domain, and it wrote a plain instance's pin as ``wire17119 /Y``, which
the check reads as an instance ``wire17119 `` and no such pin. Commit
a81e198 mends both. Its writer was run by hand on the run's final database
into the run's views, before the lane reached ``check-upf``, so the views of
release 1.3 carry its UPF.

Cause and fix
-------------

The hand-off UPF of release 1.3 was release 1.2's RTL-level file, copied
into the views unread. It built ``PD_TRACE`` from the element
``u_trace_domain`` and isolated its outputs with ``u_power_control/clamp``,
while the netlist of the same views is flat: the trace domain's cells are
leaf instances named ``u_trace_domain/...``, and neither instance exists.
The four trace scan outputs' clamps, moreover, take ``clamp | ~test_mode``.

The ECO's views step now writes the UPF from the final database
(``eco/scripts/upf.tcl``). ``PD_TRACE`` lists every netlist cell of the
``PD_TRACE`` group by its flat name (19,953 cells), the main strategy takes
the clamps' enable net ``u_isolation_clamp.pass`` (low clamps), and a
second strategy names the four pins at which the scan outputs leave the
domain, with the enable ``u_isolation_clamp_scan.pass``. ``make check-upf``
reads the UPF in a Tcl interpreter that knows only the UPF commands and
compares it with the netlist, through the Liberty pin directions and
functions, and with the final database's supply connections.

On the run's views::

    upf: domain PD_TRACE: 19953 instances, primary power VDD_TRACE
    upf: 38455 netlist cells compared with the layout's supplies, 0 differ
    upf: iso_trace_outputs: 149 clamps with enable u_isolation_clamp.pass, 0 pins named
    upf: iso_trace_scan_outputs: 3 clamps with enable u_isolation_clamp_scan.pass, 4 pins named
    FAIL clamps: u_trace_domain/_14931_/Y -> load_slew15885/A: BUFx16f_ASAP7_75t_L is no two-input isolation cell
    FAIL clamps: u_trace_domain/_15188_/Y -> wire15914/A: BUFx3_ASAP7_75t_L is no two-input isolation cell
    FAIL clamps: u_trace_domain/_28922_/Y -> wire19421/A: BUFx3_ASAP7_75t_R is no two-input isolation cell
    FAIL clamps: u_trace_domain/fill.builder.snapshot_q[0]$_DFFE_PP_/QN -> load_slew19634/A: BUFx3_ASAP7_75t_R is no two-input isolation cell
    upf: 4 failures in build/eco/views/next_fetch_predictor.upf

The four failures are true of the layout. Each output (``raw_sweep_done``,
``raw_hit_target0[9]``, ``raw_hit_valid`` and the trace side of
``scan_trace_out[0]``) reaches its clamp through two or three buffers that
the flow added on ``VDD``, outside the domain, and ``raw_sweep_done``'s
always-on buffers also drive trace-domain cells again. Those buffers take a
floating input while ``VDD_TRACE`` is off, although the clamps still hold
the outputs low. Release 1.2's power grid database, on which the check was
first tried, had no such buffers and passed. By reading of release 1.2's
assignment of added cells to domains, each buffer of such a chain waits on
its neighbour's domain, so none is decided and all stay always-on. Moving
them into the domain is a layout change and was not made.

``make check-upf-fault`` failed the check on all four planted faults as it
must: release 1.2's RTL-level UPF (``PD_TRACE names u_trace_domain, which is
no instance of the netlist``), the UPF without the scan strategy, without
one trace-domain cell, and with the sense flipped.

The other views that name objects of the design are the three SDC files,
which the views step reads back on the view netlist with no unmatched
query, and the two SPEF files, written from the same database as the
netlist. The LEF, GDS and Liberty models name only the block and its ports.

Figures
-------

=================================  ====================  ====================
Figure                             Run 24 ECO            Run 25 ECO
=================================  ====================  ====================
setup slack SS / TT / FF           +19.3 / +169.6 /      +19.3 / +169.6 /
                                   +237.3 ps             +237.3 ps
hold slack SS / TT / FF            +44.6 / +21.9 /       +44.6 / +21.9 /
                                   +7.7 ps               +7.7 ps
port skew, core_clk, SS            47.6 ps               47.6 ps
clock slew at TT                   43.7 ps               43.7 ps
IR drop, worst                     2.31%                 2.31%
power at the peak                  74.86 mW              74.86 mW
placed cells                       38,445                38,445
cells added / removed / moved      7 / 3 / 0             7 / 3 / 0
nets rerouted                      34,082                34,082
=================================  ====================  ====================

Release 1.2's figures are run 21's again (setup +12.2 ps, hold +5.6 ps,
port skew 46.5 ps, power 74.89 mW).

Not checked or left open
------------------------

- ``check-upf`` fails on the four crossings above, a listed miss.
- No tool that reads UPF for power-aware simulation, equivalence or LVS is
  installed, so the UPF is read only by ``make check-upf``. Whether other
  tools take the escaped flat names and the pin form
  ``{\name /PIN}`` as written was not tried.
- The check follows a clamp's enable back through buffers only; an
  inverter or any other gate ends the chain.
- The ECO's checks ran outside the script, as given above, and the views'
  UPF is a81e198's writer's, not feab12f's.
- Release 1.2's own views keep the RTL-level UPF, which ``check-upf``
  fails (its first planted fault).
- Everything left open in run 24 stays open.
