Run 04: placement faults and the slew clean-up
==============================================

``make place`` and ``make ci-flow`` on the same RTL as run 03, four threads
each, after a last ``repair_design`` pass was added behind hold repair. The
slack did not move, and the 42 slew violations of run 03 are gone:

=====================  =============  =============
Figure                 Run 03         Run 04
=====================  =============  =============
Setup WNS, slow        +0.9 ps        +0.9 ps
Setup TNS, slow        0.0 ns         0.0 ns
Hold WNS, fast         +14.0 ps       +14.0 ps
Max slew violations    42             0
Utilization            56.2%          56.2%
=====================  =============  =============

The pass fixed 16 nets with 32 buffers (``RSZ-0038`` in the place log), and
``place_electrical.txt`` is empty. The picture of the run
(``runs/place.png``) now leaves out the supply meshes, which hid the cells.

Stage runtimes
--------------

=============================  ========
Stage                          Runtime
=============================  ========
synth                          114 s
floorplan                      22 s
pdn                            96 s
place                          1,058 s
picture                        2 s
global_place (``ci-flow``)     583 s
=============================  ========

A comment-only edit of the synthesis script reran synthesis, whose netlist
came out byte-identical, so the floorplan and the grid were not rebuilt.
Touching flow files without changing them reran nothing. A last rerun of
placement after comment edits wrote a byte-identical database, so the
picture was not redrawn.

Faults met on the way
---------------------

The detailed placer could not place cells in the channels between the paired
banks (``DPL-0017``). The global placer sees no rows and took each channel
at its full 12 um, while the halos leave 8 um of rows, so the channels came
out at about 90% density. Hard blockages over the halos fixed it.

In the trace region the global placer stalled at 23% overflow and then
diverged (``GPL-0305``). Its own bin grid gave that region bins of 1.4 rows.
A fixed grid of 128 bins (``PLACE_BINS``) placed it in under a minute.

Timing-driven placement kept more than a thousand buffers of its trial
repairs. They joined no domain and had no supply pins connected, which the
``ci-flow`` supply check caught. The flow now keeps none of them and buffers
in ``repair_design``, where each new cell gets its domain.

The trace region's rails first ran along whole rows, so that always-on cells
west of the region sat under VDD_TRACE. The rows are now split two sites
either side of the region's west edge, and each grid stops there.

The fallback banks lie on their side, so their M4 supply pins run parallel to
the M5 straps and got no vias (``PDN-0110``). Their macro grid joins M4 to M6
instead.

The layout picture crashed a placement session without a display
(``GUI-0077``) after its repairs had run. The picture now runs in a session
of its own, after the database is written.

Not checked
-----------

* The VSS join of the two domains was checked by ``check_power_grid`` with
  pins on the always-on grid only. A grid built without the mesh joins passed
  too, because the rail along the region's north edge also joins the grounds,
  so the check cannot tell whether the 27 mesh joins carry current.
* The kit's fast RVT library models XOR and half-adder arcs differently from
  the slow one (``STA-1111``). Those arcs may keep their slow model at the
  fast corner, which would flatter hold on them.
* Scan inputs are tied low by 5,964 tie cells until the chains are stitched.
