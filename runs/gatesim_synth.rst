=====================================================
gatesim-synth: the bench on the synthesized netlist
=====================================================

``signoff run signoff/mdp_slice.toml --only gatesim`` on ``1_synth.v`` of
commit ``e419cbc`` (the final netlist did not exist yet, so that half of the
check stayed open). Each of the twelve runs is simulated from three random
starts and from all ones.

First run: every run failed from the start ``seed1`` and from all ones, at
the first ``core_clk`` edge::

    fail synth/test=workload,seed=1: fails from seed1, ones: BENCH FAIL workload:
      2 bench and 1 model checks failed, after: check failed at 1.764 ns, cycle 1:
      first beat of a snapshot without egress_first

Cause: the bench took an egress transfer at edge A (the first edge that
samples ``core_rst_n`` low) as a beat of a snapshot. At power-up the egress
output register and the reset synchronizer's flops hold whatever they started
with, and the interface document (section Core reset alone) lets a
beat be taken at edges A and A+1 and defines ``egress_valid`` low only from
A+2. A random start that leaves ``egress_valid`` high at A is legal. The RTL
simulation starts every register at zero and never showed it.

Fix (testbench): no ingest or egress transfer is judged, and none reaches the
reference model, before the first edge that samples ``core_rst_n`` high.
The reset rule itself (``egress_valid`` and ``ingest_ready`` low from A+2) is
still checked from power-up.

Second run: every run then failed at 7.3 ns with ``ring_out_valid with no
frame to forward``, the same case on the ring side: the ring output register
is not reset before edge R+1. Fix: the ring monitor counts and checks
forwarded frames only once ``ring_rst_n`` has been sampled high; the rule that
``ring_out_valid`` is low during the reset is still checked from power-up.

Third run: 12 of 12 runs pass on ``1_synth.v`` from all four starts (195 s).
The final netlist's half runs in the full sign-off run.
