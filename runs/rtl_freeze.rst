RTL freeze
==========

The RTL is frozen at commit ``8c986b2`` (four columns, 29,863 logic cells).
The first full sign-off run on it (R04) passed the bench, coverage, mutants,
gate-level simulation, equivalence, crossings and every timing check, and
none of its open items needs an RTL change. From here on an RTL change needs
a reason from a report, a review finding or a failing test, and coverage is
part of every CI run.

Change after the freeze: clock gates for release 1.2
----------------------------------------------------

Reason: the power check of release 1.1 (run R07) read 35.456 mW on the
workload, 0.044 mW under the 35.5 mW bar, while placements of one floorplan
move it by 0.5 mW. ``make power-groups`` on that run traced every flop's clock
through the netlist. 3,325 of the 6,003 flops had no clock gate, and each of
them takes 4.3 uW of clock pin power at 120 MHz whether or not it loads
(17.8 fJ a clock edge, fitted over every flop of the run). Half of them hold
their value in more than three cycles out of four (the specification's power
section lists the groups), so the RTL gets clock gates on those groups.

The function is frozen. Every gate opens in every cycle in which one of its
registers takes a new value (enable gates), or in which a reader can see its
registers (activity gates, on the bank registers, the weight SRAM's read
register and the resampler's pipeline). The bench passes with the same frame,
window and idle cycle counts as before. ``make equivalence-release`` proves
the new RTL equal to release 1.1's, with the activity-gated registers cut as
free inputs on both sides.

Change after the freeze: five clock gates taken out
---------------------------------------------------

Reason: with the eleven gates of release 1.2 the bench's twelve runs took
17.9% more CPU time than release 1.1's (``make bench-time``, three
alternating passes), against a limit of 10%. The simulator pays for every
gate at every clock edge, whatever the gate drives, so the cost follows the
number of gates and not the flops behind them (run R09a). The five gates
with the smallest saving are taken out: detect, the weight memory's access
registers and read register, the AHB slave's hold registers and the
sequencer's group queue. Together they saved 2.20 mW of the estimate.

Each of these registers is clocked by ``clk`` or ``hclk`` again, with the
load enable and reset of release 1.1, and the AHB read data and the weight
memory's register read data are written in their release 1.1 processes. The
weight SRAM's read register is clocked in every cycle again, so ``make
equivalence-release`` now compares it instead of cutting it free. The proof
passes against release 1.1, and the bench passes with the same frame,
window and idle cycle counts. The four units keep their ``scan_en`` port,
unused, so that the top level and the unit harnesses stay as they are.

Change after the freeze: metal-only change taps
-----------------------------------------------

Reason: release 1.3 makes a functional change in metal on spare cells. The
RTL keeps detect's ``hit``, the register block's ``write_ctrl`` and
``read_data`` and a new ``select_ctrl`` (the ``CTRL`` address decode that
``write_ctrl`` already used) as named nets, so that the change finds their
roots on the routed layout. The function is unchanged.

Change after the freeze: a leftover request dropped in reset
------------------------------------------------------------

Reason: the gate-level run ``random_start`` of run R09's first sign-off
failed from one of its random starts (``BIAS1 reads 0f100443, expected
00000000``). That run releases ``rst_n`` alone from time zero and leaves the
fabric side unreset. The AHB slave had started with ``req_q`` set in its idle
state, which only a reset or the request state clears, so the compute side
served a write from the random hold registers once its reset was released.
The AHB slave now clears ``req_q`` in every state while it sees the compute
side in reset, as it already did while waiting for an answer. From reset
``req_q`` is never set outside the request state, so nothing reachable from
reset changes.

Change at the base of release 1.4: release 1.3's change in the RTL
-------------------------------------------------------------------

Reason: release 1.4 is built on a new base layout, so the change that
release 1.3 made in metal becomes RTL. The patches of ``eco/`` are folded
into ``rtl/`` and ``model/``. The testbench is release 1.3's signed-off bench,
and its cases with ``CTRL.TEMPLATE_OFF`` set are committed in
``tests/cases/template_off`` with the model as their generator. The taps that
the metal-only change needed are ordinary nets again. The four ``keep``
attributes are gone, and the spare-cell step no longer holds those nets from
the repairs.

The register file's write-order assertion gets ``!clear`` in its antecedent.
The simulator reported it twice in the ``program`` run at seed 3 (at
868,774 ns for both write ports, on the frozen RTL too), where the clear that
ends a drain drops the staged writes as the interface document's drain rule
asks. The assertion left that case out only through ``disable iff (clear)``,
and IEEE 1800 evaluates the disable condition on current values, so a
one-cycle clear that has fallen by the next edge does not disable the attempt
(``runs/r10_patch.rst``). With the clear in the antecedent the run passes in
the simulator and in Verilator.

``make equivalence-release`` proves the new RTL equal to release 1.3's, which
is the RTL of ``6e42784`` with that commit's ``eco/rtl.patch`` applied, with
no register cut free.
