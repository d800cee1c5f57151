Run 26: release 1.3 with the trace domain's buffers in the domain
=================================================================

``RECORD=1 THREADS=10 make signoff`` in a fresh clone of commit 38d96ac,
build folder empty, with the locked limits beside the clone, started at
09:06 UTC on 2026-12-24; nothing in it was run by hand. Release 1.2's flow
and settings are those of runs 24 and 25. The ECO has a new first step on
release 1.2's routed database, ``domain_cells``, and its place and repair
steps decide chains of added cells between a trace domain output and its
clamps as a whole (``eco/scripts/domain_chains.tcl``).

**Result: SIGNOFF PASS on both configurations.** The commands ended::

    SIGNOFF PASS next_fetch_predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS next_fetch_predictor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both compared the lock. Release 1.2's rows of ``runs/signoff.csv`` came out
the same as in run 25; the ECO's rows changed as below.

The trace domain's buffers
--------------------------

The step found, by query from every output of a ``PD_TRACE`` cell through
buffers up to the clamps, the nine always-on buffers of release 1.2's
routed database, moved each into ``PD_TRACE`` at the nearest place inside
the region, legalized them with every other cell held, and put them on
``VDD_TRACE`` (``build/eco/flow/reports/eco_domain_cells.txt``)::

    moved load_slew19634  BUFx3_ASAP7_75t_R    from 86.346 109.080 to 86.346 108.810 (0.3 um)
    moved wire19633       BUFx3_ASAP7_75t_R    from 48.060 85.320 to 63.288 89.910 (19.8 um)
    moved wire19632       BUFx3_ASAP7_75t_R    from 48.924 85.050 to 64.314 88.830 (19.2 um)
    moved wire19421       BUFx3_ASAP7_75t_R    from 117.450 109.080 to 117.450 108.810 (0.3 um)
    moved wire19420       BUFx3_ASAP7_75t_L    from 60.264 84.780 to 64.044 89.100 (8.1 um)
    moved wire15884       BUFx10_ASAP7_75t_L   from 60.210 84.510 to 63.288 89.640 (8.2 um)
    moved load_slew15885  BUFx16f_ASAP7_75t_L  from 60.210 84.240 to 63.288 89.370 (8.2 um)
    moved wire15913       BUFx3_ASAP7_75t_L    from 89.424 117.990 to 89.424 108.810 (9.2 um)
    moved wire15914       BUFx3_ASAP7_75t_L    from 119.880 112.860 to 119.880 108.810 (4.0 um)
    always-on cells between trace outputs and their clamps: 9 before, 0 after; held cells moved: 0

(each moved to group ``PD_TRACE``, supply ``VDD_TRACE``). The ECO's routing
routed every signal net again from fresh guides and left 0 markers in its
first round (4,507 s). No pin was over a slew or capacitance limit on the
routed wires, so the repair step kept the routed database and added no
cell. Sign-off counts 6 cells added, 3 removed, 9 moved and 34,103 nets
rerouted; the frozen check listed the nine under its exceptions.

Own checks on the ECO's views and database:

- ``check-upf``: 19,961 ``PD_TRACE`` cells, 38,454 netlist cells compared
  with the layout's supplies, 0 differ; 152 clamps in ``iso_trace_outputs``
  and 4 in ``iso_trace_scan_outputs``; pass. ``check-upf-fault``: all four
  planted faults failed.
- ``check-domain-crossings``: 0 always-on cells between trace outputs and
  clamps on the final database; its fault found the nine on release 1.2's
  final database.
- ``check-domain-chain``: every planted cell in its listed domain; its
  fault (the flow's own rule) left ``chain_a1``, ``chain_a2``, ``fork_c1``
  and ``fork_c2`` always-on.

Figures of the ECO
------------------

=============================  ===================  ===================
Figure                         Run 26               Run 25
=============================  ===================  ===================
setup slack, SS                +21.8 ps             +19.3 ps
hold slack, FF                 +1.5 ps              +7.7 ps
hold slack, TT                 +15.4 ps             +21.9 ps
port skew, SS / TT / FF        46.5 / 36.0 / 30.4   47.6 / 36.9 / 31.3
clock slew, TT                 44.0 ps              43.7 ps
worst pin capacitance          93.4% of its limit   83.2% of its limit
static drop VSS / VDD / trace  2.31 / 1.15 / 0.85%  2.31 / 1.17 / 0.85%
power at the peak, TT          74.85 mW             74.86 mW
placed cells                   38,444               38,445
cells added / removed / moved  6 / 3 / 9            7 / 3 / 0
nets rerouted                  34,103               34,082
=============================  ===================  ===================

The worst hold path at FF is inside the trace domain's fill unit, from
``u_trace_domain/fill.builder.trace_fields[37]$_SDFF_PN0_`` to
``u_trace_domain/fill.queue.entry_q[0][143]$_DFF_P_/D`` (+1.5 ps in every
mode), away from the moved buffers; its cause, beyond the new routing of
every signal net, was not analysed in this run. The worst pin capacitance
is ``u_trace_domain/_17705_/Y`` at 21.51 fF against 23.04 fF, the pin that
run 25's repair buffered.

Every other own check of both configurations passed and caught its planted
fault, and every mutant proof held on both. The script ended at 14:36::

    57 passed, 0 failed
