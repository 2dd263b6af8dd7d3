Overflow checks in the top bench and the pair bench at the plane level
======================================================================

The top bench gained two things for the receive elastic buffers' overflow counters, ahead of the RTL that
adds them. Every run now ends by reading all four ``OVERFLOWS`` registers (``f5fd0f3``), and a new run,
``coreclk``, stops ``core_clk`` for 4 us in mid-traffic and later runs it at 1.4 ns for 1.5 us
(``f02862c``). Before that, the plane's sign-off configuration took the two-block bench as an extra bench
(``963ba4e``), so that the plane's mutant draw would run the cases between two ends that differ. All runs
below used ``signoff run`` with ``--only lock,design,bench`` or ``--only lock,design,bench,coverage,mutants``.

Pair bench at the plane level
-----------------------------

Mutant 109 is the plane's ``frame_early`` flag stuck at 1 at every first beat. It survives with the pair
bench as well::

   note: survivor 109 (control): rtl/plane/llr_rx_link.sv:78: the value after 'end else if (first_beat) begin'
   stuck at 1, in the logic of u_rx.u_link.frame_early

We ran the four pair runs by hand with the mutant on, and each passes. ``pair_handshake`` has six data frames
that end a far handshake and are accepted, so the rule is reached, but a flag that is always set changes only
frames that arrive during this end's handshake without the init acknowledge. Such a frame counts as an error
and raises a nack only with the mutant. No pair run and no loopback run sends a bad or early data frame in a
handshake, so the survivor stays. A run that does so, and checks that no nack leaves and no error is counted
before the plane is up, would be needed to catch it.

.. list-table:: Plane mutant draw
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
     - Whole run
     - Mutants check
   * - ``46b86e1``, loopback bench only (3 jobs)
     - 27 of 30
     - 18 of 20
     - 6 min 16 s
     - 375 s
   * - ``963ba4e``, with the pair bench (4 jobs)
     - 27 of 30
     - 18 of 20
     - 6 min 32 s
     - 391 s

The survivors are the same five (4, 10, 22, 108 and 109). Coverage stays at 100% of lines and branches.

Bench on the current RTL
------------------------

The RTL does not have the ``OVERFLOWS`` registers yet, so from ``f5fd0f3`` on every run of both levels
fails at its first read of one::

   FAIL  bench        0 of 12 items passed, 59 s
   fail run/test=workload,seed=1: %Error: tb_llr_top.sv:450: Assertion failed in tb_llr_top.reg_read: apb:
   pslverr on a read of 080

With no run passing, coverage and mutants cannot be judged at ``f02862c``, and the plane's run ends in
SIGNOFF FAIL after 2 min 45 s::

   error run: with no mutant on, run test=workload,seed=1 of tb_llr_top does not pass on the RTL as Yosys
   reads it

With Verilator's error limit raised, every run goes on to its end, and the only errors are the
``OVERFLOWS`` accesses. In ``coreclk`` every lane lost lock and locked again after both phases, the link came
back with no plane failed, and all 1,984 host frames came back, while every count read 0 with
``apb_pslverr``. The workload run still gives a release interval of 1.2842.

.. list-table:: Bench run time, one thread, runs one after another
   :header-rows: 1

   * - Runs
     - Time
   * - the eleven runs before ``coreclk``
     - 22.0 s
   * - all twelve, to their end
     - 25.0 s
   * - ``coreclk`` alone
     - 1.0 s

Unchecked
---------

- No run has seen RTL with the overflow counters, so ``coreclk`` has not passed anywhere yet.
- A count that is not 0 at the end of a run was seen to fail only in a scratch build whose register address
  pointed at ``REPLAY_TIMEOUT``. The lock watch was seen to fail with a stop of 2 ns, which overruns nothing.
