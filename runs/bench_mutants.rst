===========================================
bench-mutants: testbench, coverage, mutants
===========================================

``signoff run signoff/mdp_slice.toml --only design,bench`` and ``--only
mutants,coverage`` on commit ``53686ce``. All twelve runs pass in 11.4 s of
simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - updates per 1,000 cycles (``+test=workload``)
     - 800
     - at least 800
   * - snapshots per 1,000 cycles (``+test=workload``)
     - 200
     - at least 200
   * - line and branch coverage
     - 98.8% and 98.8%
     - 90%
   * - mutants caught over all modules
     - 29 of 30
     - 85%
   * - mutants caught in control logic
     - 18 of 20
     - 70%

Earlier draws left six survivors. Three got better tests: a round-robin check
of every header's class (``+test=wheels``), the release rule checked on every
header with a cursor lagging by nearly a lap, and a sweep of appends meeting
the pop of a slot's only entry. The second of these found a design question:
with the time base stepping between the due test and the publish point, an
entry that had waited about 65,000 ticks carried a publish tick 63 ticks
before its release modulo 2^16. The specification now settles that case (the
interface document, Due and publish). Taking the publish tick at the due test
was tried and rejected, because it stamps the header before updates that the
snapshot contains (six runs failed that way).

Three survivors remain, and no legal stimulus at the ports shows them:

* ``ring_bridge.v``, the reset value of ``request_seen`` stuck at 0. Only a
  reset pulse shorter than the specification's 40 ns minimum leaves a request
  high across the core half's reset.
* ``conflation.v``, ``first_taken`` stuck at 0 in the second skid entry. The
  wheels never hold U4 two cycles in a row (pops are never in consecutive
  cycles, and a slot being refilled cannot be empty), so the second entry
  is not reached from the ports.
* ``calendar_wheel.v``, ``~refilling`` stuck at 1 in the cursor advance. The
  popped head stays in the slot flops during its refill and still reads as
  due, so the cursor holds anyway.

The new ring checks were seen to fail once: with the ring node of commit
``2fc88a8`` (which dropped a held result for a different access) the
``+test=ring_reset`` run fails 16 checks, the first being
``read of INTERVAL[0] behind a held read of INTERVAL[1]: done 11 ring cycles
after the held result was seen, expected 254 to 288``.
