Run 07: the first whole sign-off run
====================================

``signoff run signoff/next_fetch_predictor.toml -j 8 --record`` on the
routed database of run 06, and the project's own checks (``make check-*``
and their ``-fault`` twins) on the same database and its hand-off netlist.

Checks that pass
----------------

lock, design, bench (16 items), coverage, mutants, goals, gatesim (24
items, synthesized and final netlists), size (37,933 of the 100,000 cells
planned), structure, equiv, crossings, placement, macros, grid, antenna
(the kit has no antenna rules), power, LVS (the kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins), corners, parasitics,
clocks, constrained, exceptions and routing.

Misses
------

=======================  ===================================================
Check                    Figure
=======================  ===================================================
slack, func_on and       setup -85.9 ps at SS, 262 endpoints, -4.6 ns in all;
func_iso                 fetch_ready into the FTQ head registers
slack, shift             output setup -258 ps at SS, power_isolate to
                         scan_trace_out through the clamps
electrical               726 pins over the 0.32 ns slew limit at SS, 2
                         outputs over 23.04 fF
sdc                      the 12 scan inputs have no configured budget in
                         func_on and func_iso
ir                       VSS 2.59% against 2.4% (18.1 mV), VDD and
                         VDD_TRACE within
rtl                      146 differences in random runs from random start
                         states (fill engine's way_index_q)
drc                      207 markers: M6.W.2 (181), V7.M7.EN.1 (26)
=======================  ===================================================

The routing check passes (no marker, open or short), the mutants and the
goals pass. DRC finds 207 markers of two rules that stock blocks do not
show: 181 of the M6 maximum vertical width (640 nm), the first at
(188.2, 86.96) um over the top of the trace bank row, and 26 of the V7
enclosure by M7. Their source is not yet traced. Power at the peak
workload is 80.6 mW, of which 62.6 mW is the SRAMs' stated estimate;
clock latency 266 ps and skew 100 ps. ``runs/signoff.csv`` holds the
recorded figures.

Own checks
----------

All pass on run 06, and each fails on its planted fault
(``build/own/check-*.log``):

========================  ==================================================
Check                     Result
========================  ==================================================
check-floorplan           53.9% with the synthesized cells, pins, macros,
                          5,915 scan flops
check-outline             2.000:1, 56.1% with repair buffers and taps
check-slvt                0.8% of functional cells (387 clock buffers)
check-insertion           328.2 ps worst of 5,838 sinks, SRAM clock pins
                          included, extracted wires
check-control-x           no unknown control output after reset (RTL)
check-power-cycle         final netlist: resume 278 cycles, no unknown
                          output in 2,651 core cycles
check-scan-shift          12 chains shift with the trace domain on and off
check-bumps               the committed power sources equal the build's
========================  ==================================================

The first run of ``check-scan-shift-fault`` on this netlist did not catch
its planted fault: the fault still held open the clamp of bit 1 of the
main clamp bank, which carried a scan output before the scan outputs got
clamps of their own (commit d8cfe37). The fault now names the scan clamp.

Next steps
----------

The setup misses need the FTQ pop and the way compare shortened in the
RTL or brought together in the floorplan; the slew misses need a repair
pass after detailed routing; the trace region is too dense for its band
above the banks (run 06), which a taller region would ease, with the VSS
drop near its top edge; the shift-mode budget of power_isolate and the
functional budget of the scan inputs belong in the configuration.
