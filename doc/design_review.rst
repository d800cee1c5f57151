Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and again on later cases. Each row gives
the failing case that the review showed, its severity, the change made or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (``test=redirect`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The trace clock was gated off while ``domain_ready`` was low, which is
       exactly the eight reset cycles. The reset is synchronous, so no edge
       reset the trace flops, the sweep could be skipped or never end, and
       the fetch outputs went unknown.
     - serious
     - The clock gate opens on the synchronized ``power_good``, the reset is
       held for eight clocked cycles, and only then is the domain ready.
     - ``test=power_cycle``; the four-state netlist power cycle
   * - DR-2
     - A redirect drove the bank address pins through a mux unknown to the
       arbiter, so a redirect at a cycle counted as free overwrote rows with
       sweep or fill data or read a row that a fill was reading.
     - serious
     - The redirect is the arbiter's top requester; fills follow real lookup
       edges and retry; a sweep row advances only when all eight banks took it.
     - ``test=redirect`` (redirects in every loop phase, during fills and
       during the sweep, with later hits checking the table)
   * - DR-3
     - The isolation register and ``domain_ready`` are scan flops, so during
       shift the clamps opened and closed with chain data.
     - serious
     - In ``test_mode`` the clamp control is the ``power_isolate`` pin,
       through a plain mux.
     - Scan shift simulation through every chain, domain on and off
       (after stitching)
   * - DR-4
     - Case analysis held the clamp control in ``func_on`` although it
       switches while the loop runs, hiding a path of about 1,190 ps from a
       register in the west strip.
     - serious
     - The clamp control is timed in ``func_on`` and its register stands
       beside the clamps; case analysis only in ``func_iso``.
     - Sign-off timing in ``func_on``; the clamp-control path in the run
       record
   * - DR-5
     - An AHB reset alone, with request and acknowledge high, cleared the
       bridge's acknowledge synchronizer, so every later read returned the
       data of the one before.
     - serious
     - The acknowledge synchronizer resets to one and a request is raised
       only after the acknowledge has been seen low.
     - ``test=ahb_reset``
   * - DR-6
     - The stock RAM simulation models OR each write into the old row, so
       the sweep never clears an unknown and every lookup gives an unknown hit.
     - serious
     - The project's own RAM models replace the row on a write.
     - Four-state RTL and netlist simulations; the models named under the
       macros in the sign-off configuration
   * - DR-7
     - The cluster returned the prediction's own snapshot on a redirect, so
       after a redirect inside a trace the lookup used a window shifted
       against the one that the fill unit wrote.
     - serious
     - A redirect carries the history after the resolved branch.
     - ``test=redirect`` (mispredicted slot inside a trace, then a trace hit)
   * - DR-8
     - With a not-taken branch as the oldest of a window the lookup had no
       target bits for it, while the fill unit used its real target.
     - serious
     - Every branch contributes the address that followed it, target or
       fall-through.
     - Model; ``test=redirect`` (windows that start at a not-taken branch)
   * - DR-9
     - Under sustained retire the fill queue stayed full and single records
       were dropped, so a trace could skip a taken branch.
     - serious
     - Every record passes the builder and the history; only whole traces
       are dropped; lost records discard the open trace and invalidate the
       history.
     - ``test=fill_pressure`` (every trace prediction checked against the
       program)
   * - DR-10
     - The resume budget left 30 cycles after the sweep while the fill unit
       dropped records during it and read before its first write.
     - serious
     - Traces are built during the sweep and written without a read in the
       64 cycles after it; new entries are usable at once.
     - ``test=power_cycle`` (``resume_cycles``, loop length printed)
   * - DR-11
     - The cell ceiling of 100,000 was read as the planned size.
     - minor
     - None: it is a ceiling against synthesis settings. The size is set by
       the FTQ depth at the first synthesis.
     - First synthesis run record
   * - DR-12
     - The insertion-delay cap was left to the project although sign-off
       reports a latency, which counts registers only.
     - minor
     - None: the project's script measures every sink of ``core_clk``,
       SRAM clock pins included.
     - Insertion-delay script on the routed database
   * - DR-13
     - The always-on band north of the banks is about 44 um tall and the
       fallback banks 42 um, so the FTQ cannot stand between them and the
       north pins.
     - minor
     - At the synthesized cell area the band is only 27.5 um tall, so the
       fallback banks stand upright in the north-west corner of the west
       strip and the band holds target select, the hash, the FTQ and the
       redirect register.
     - Floorplan picture and the floorplan check in CI
   * - DR-14
     - If ``power_good`` falls without an isolation request, an unknown hit
       can enter the loop for about three cycles.
     - minor
     - None in logic: the controller must isolate two cycles ahead. The
       interface guide states the rule and the behaviour.
     - ``test=isolation`` (the window is shown, not judged)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-15
     - The retire pins lay below PD_TRACE, so their port buffers and the
       fallback trainer's copy of the records would sit in switched rows and
       float when the supply is off, while timing and the netlist simulation
       both passed.
     - serious
     - The retire pins are on the south edge of the west always-on strip,
       the records are registered there in the always-on domain, and both
       the trainer and the fill unit take that register.
     - Floorplan check (pin sides, no always-on cell in PD_TRACE)
   * - DR-16
     - Port budgets with no clock reference let input paths pass with the
       neighbours' insertion delay (about 350 ps) of extra time.
     - serious
     - Port delays count from the mean clock arrival at the registers
       (``at_mean_arrival``), at every corner after the tree.
     - Sign-off timing (port budgets and port skew)
   * - DR-17
     - The first redirect or AHB access after a reset could be lost without
       a sign, and fetch then ran from no defined address.
     - serious
     - The specification gives the edge at which each port's reset ends; the
       loop predicts only after the first redirect; an AHB address phase
       during the bridge's reset is answered with ERROR.
     - ``test=core_reset``, ``test=ahb_reset``
   * - DR-18
     - Fetch could take an old-path prediction as the first one after a
       redirect, since the flush came from ``redirect_q`` one cycle later.
     - serious
     - A transfer in the redirect's cycle is old-path, and ``fetch_valid``
       is low from the next cycle until the first new-path prediction.
     - ``test=redirect``, ``test=stalls``
   * - DR-19
     - Lookups outranked the sweep, which then took about 512 cycles while
       fetch drained the FTQ, and resume took about 524 cycles.
     - serious
     - Lookups are held off the trace banks until ``sweep_done``, so the
       sweep takes every bank cycle; the loop runs on the fallback table
       meanwhile.
     - ``test=power_cycle`` with fetch running during the sweep

Clock gating review
-------------------

The plan for register-level clock gating was reviewed before its design
work. That review ended after its second finding (DR-20 and DR-21), so it is
incomplete past them. DR-22 and DR-23 were found by working cases through
the same plan.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-20
     - Every reset is synchronous, and a gate enabled by the load condition
       alone passes no edge during a reset. A gated sweep row counter would
       come up at any value and the sweep would skip rows, and a gated event
       counter would still read its old count on an AHB read in the first
       cycle after a core reset alone.
     - serious
     - A gate's enable is the load condition OR its domain's synchronous
       reset. Groups without a reset value use the load condition alone.
     - ``test=core_reset``, ``test=ahb_reset``, ``test=power_cycle``; the
       sign-off netlist runs from random and all-ones starts
   * - DR-21
     - The redirect capture loads on the ``redirect_valid`` input. A gate
       enable taken only from registers would open one edge late and lose
       the redirect's address or take it a cycle late.
     - minor
     - An enable may come from an input port whose budget leaves the gate's
       setup met.
     - ``test=redirect`` (latency at most six cycles); gating setup at the
       slow corner in every mode (``make gating``)
   * - DR-22
     - A group gate inside the trace domain below the domain's gate puts two
       gates in series. At 35 to 45 ps a gate at the slow corner, the worst
       insertion delay would pass the 350 ps cap on about 1,300 fill-unit
       flops.
     - serious
     - No path passes two gates. A trace-domain group gate hangs from the
       ungated core clock and takes the domain enable into its own.
     - The clock tree's gate report (gate levels per register); own checks
       ``check-gates`` and ``check-insertion`` on the routed database
   * - DR-23
     - Registers that capture AHB data across the core/AHB crossing load
       under a synchronized qualifier. With that qualifier in a gate enable
       the data path no longer has the structure of the ``qualified``
       crossing scheme, and the qualifier would be timed as a gating check.
     - minor
     - Crossing receivers keep their enable mux and stay ungated.
     - Sign-off crossings check; the specification's list of ungated groups

AHB reset ECO review
--------------------

The plan for the functional ECO of the AHB reset in release 1.3 was reviewed
by reading, before its design work. The delays in DR-27 are round figures
that show the order of events, not the kit's.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-24
     - The plan synthesized the patched RTL and placed the changed cells on
       release 1.2's routed database. A fresh synthesis has no scan flops,
       clock tree, hold or repair buffers and has new cell names, so nearly
       every cell shows as changed, the frozen placement and clock tree
       fail, and no tool merges a netlist into a placed database.
     - serious
     - The ECO is a scripted edit of the routed database. Named cells are
       removed and added, named nets reconnected and only the new cells
       legalized. The touched nets alone left router markers at neighbouring
       pins, so every signal net and the touched clock nets are routed again
       from fresh guides, no cell moving; the untouched clock nets keep
       their wires, which holds the port skew. The patched RTL, synthesized again, is the
       reference for equivalence, and the goals come from the edit list.
     - The ECO's sign-off configuration: frozen, equiv and goals (cells
       added, removed and moved, nets rerouted)
   * - DR-25
     - Both synchronizer flops sit in one always-on chain of L or L + 1
       flops. Taking both out leaves it at L - 2 or L - 1, more than one flop
       from the other chains, and the floorplan and scan check fails.
     - minor
     - The same edit moves flops between chains so that the always-on
       chains stay within one flop, and the moved scan nets count in the
       goals.
     - Floorplan and scan check on the ECO's database; scan shift
       simulation through every chain
   * - DR-26
     - OpenSTA times through set and clear arcs only with
       ``sta_preset_clear_arcs_enabled``, which is off by default and in
       sign-off timing. The bounded assertion paths from ``ahb_reset_n``
       into the bridge and its clock gate enables would be reported as met
       with nothing timed.
     - serious
     - The ECO's reset-path report sets the variable, reports those paths
       and fails when it finds none.
     - The reset-path report on the ECO's database, and its failure on
       release 1.2's routed database (no path), by ``make
       check-reset-paths-fault``
   * - DR-27
     - With the request output masked by the synchronized reset, a fall of
       ``ahb_reset_n`` 20 ps before an edge reaches the request flop's D
       after that edge and the mask later still. A request pulse then leaves
       on an edge that the fall preceded, and the crossing to ``core_clk``
       starts at a gate that mixes a flop with a signal cleared by the port.
     - serious
     - No mask. The request flop is itself a non-scan ``DFFASRHQNx1``
       cleared by ``ahb_reset_n`` directly, whose wire is faster than any
       path through the synchronizer. Its removal check is a false path
       because its D is low in reset (proved by ``make check-request-clear``),
       and its recovery keeps the reset inputs' bound.
     - The reset-path report's comparison of the pin's path to the request
       flop's clear with its paths into the bridge; crossings check of the
       ECO's configuration
   * - DR-28
     - A pulse on ``ahb_reset_n`` shorter than the clear pin's minimum width
       can upset the second stage alone. The acknowledge synchronizer takes
       its reset value of one but the state machine does not, and an
       outstanding read ends with OKAY and data that has not arrived.
     - minor
     - None in logic. The interface guide and the integration notes state a
       minimum low time of one ``ahb_clk`` period and that shorter pulses
       are not allowed.
     - Interface guide and integration notes;
       ``test=ahb_reset,ahb_reset_window`` (the resets of one to three edges
       of ``ahb_reset``)
