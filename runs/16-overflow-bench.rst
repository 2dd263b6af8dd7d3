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

Overrun counts on the overrun RTL
---------------------------------

With the overrun RTL merged, two runs failed only because the bench predated the new register fields::

   fail run/test=apb,seed=9: apb field: register 018 reads 00000fff, expected 000000ff
   fail run/test=coreclk,seed=14: core clock stopped: register 014 reads 00000f00, expected 00000000

``apb`` now expects ``IRQ_ENABLE`` twelve bits wide, and ``coreclk`` expects ``IRQ_STATUS[11:8]`` after each
overrun (``700622f``). No other expectation was replaced. The bench takes twelve runs at most, so the
``overrun`` row of the specification was folded into ``coreclk`` instead of a run of its own. The run now
stops ``core_clk`` in mid-frame for 1, 5, 12, 13, 257 and 10,000 lane cycles and runs it at 0.9 of the lane
rate for 2 us, all with exact counts per lane. With ``LOCK_TIMEOUT`` at 1024 it then runs the core at 0.9
of the lane rate for 3 us and 0.1% below it for 10 us, and every plane must fail with its interrupt, count
exactly one episode per lane and come back after a re-enable. ``PLANE_STATUS[6:5]`` is watched during each
slow phase and must read 0 after it. The bits of ``IRQ_STATUS[11:8]`` are cleared one at a time with
``apb_irq`` checked against ``IRQ_ENABLE[11:8]``, and a write to one plane's ``OVERFLOWS`` must leave the
other planes' counts. ``resets`` reads every ``OVERFLOWS`` after each reset and releases the core reset
alone, and then all resets, with ``core_clk`` held off for 1 us. ``deskew`` also reads them before its core
reset.

Every count came out exact on the first run. The stops of 1 and 5 lane cycles counted nothing and failed no
plane, every longer stop counted one episode per lane, and the lanes locked again within 455 to 608 core
cycles. At 0.1% below the lane rate the last lane showed its overrun 7.1 us into the slow phase.

``make bench-jitter`` runs ``workload`` and ``deskew`` with ``LLR_SYNC_JITTER``. The sign-off command defines
a macro only for a whole bench (``defines`` of the design's bench or of an extra bench), and an extra bench
counts for coverage and mutants but not in the bench check, and never with a parameter changed. The target
builds the top bench with Verilator and the project's models, and its bad case sets the plane's
``EB_DEPTH`` default to 6 in a copy of the plane's source. It raises Verilator's error limit, so that each run
reaches its later reads after an earlier check has failed, and reports an overrun on a line of its own,
from ``OVERFLOWS`` or from ``IRQ_STATUS[11:8]``.

At depth 6 no plane comes up in either run. Every plane fails with its overrun bit set, and the bad case sees
its finding::

   bench-jitter: overrun in test=workload,seed=1, 1 reads, the first [11649.0 ns] ... workload: register 014
   reads 00000f0f, expected 00000000

At ``EB_DEPTH`` 10 both runs fail, though every ``OVERFLOWS`` register reads 0 and every frame comes back
(release interval 1.2870). The planes count refused or gap frames and replay them::

   [7489.0 ns] workload: register 054 reads 00000011, expected 00000000
   [7501.0 ns] workload: register 058 reads 00000001, expected 00000000
   [3365.0 ns] deskew first half: register 064 reads 00000033, expected 00000000

That is 17 sequence errors and one replay on plane 1 in ``workload``, and errors on every plane in
``deskew``, with ``CRC_ERRORS`` at 0. A frame refused for want of a frame buffer counts there, and the frames
behind it are gaps until the replay. The specification allows a refusal with four live planes only when three
planes write one bank, and its frame buffer margin already counts one cycle of synchronizer jitter, so either
the margin or the RTL is short. The run stays as a miss (``bench_jitter`` in the pending list).

Mutant 109
~~~~~~~~~~

A data frame of the expected number without the init acknowledge, sent into a handshake after the receive
side is done, did not catch the mutant. The flag stuck at 1 makes such a frame count as if the plane were
up, but a frame of the expected number is not an error either way, and it is not forwarded, since that
decision does not use the flag. A gap does. ``planeloss`` now sends both into handshakes of plane 0 at the end
of the run (``c2672af``), and the gap with the mutant on fails at the check of ``SEQ_ERRORS``::

   [21929.0 ns] %Error: tb_llr_top.sv:462: Assertion failed in tb_llr_top.reg_expect: gap early in the
   handshake: register 044 reads 00000060, expected 0000005f

The block was first placed in the middle of the run, ahead of the section that stops ``tx_clk`` at each beat
of a replayed frame. That section then failed at 18913 ns::

   replay with tx_clk stopped: PLANE_STATUS bit 0 of planes 0001 not 1 within 4000 core cycles
   (last 00007e1a, IRQ_STATUS 01)

It fails in the same way without the new frames when the fail and re-enable cycle before it starts 17 or 29
core cycles later, and passes at 0, 9 and 45. After the re-enable that follows the stop at beat 0, plane 0
sends init frames that never come back as good. Both lanes show lock, every frame at the plane's receive link
has a bad CRC, and the handshake times out. The specification expects a locked and aligned plane to pass
good frames and the re-enabled handshake to end. We have not found whether the lanes are paired a word
apart after the stop or the bench's channel, which repeats the last word while ``tx_clk`` stands, leaves a
stream that no PHY would give. The block therefore stays at the end of the run, where the section keeps the
timing it had.

.. list-table:: Function runs, ``signoff run -j 4 --only lock,design,bench,coverage,mutants``
   :header-rows: 1

   * - Level, commit
     - Bench
     - Lines / branches
     - All modules
     - Control logic
   * - ``llr_plane``, before (``46b86e1``)
     - 12 of 12
     - 100% / 100%
     - 27 of 30
     - 18 of 20
   * - ``llr_plane``, ``c2672af``
     - 12 of 12
     - 100% / 100%
     - 26 of 30
     - 19 of 20
   * - ``llr_top``, before (``92085ca``)
     - 12 of 12
     - 100% / 100%
     - 28 of 30
     - 18 of 20
   * - ``llr_top``, ``c2672af``
     - 12 of 12
     - 100% / 100%
     - 28 of 30
     - 18 of 20

The draw changed with the RTL. The plane's mutants check took 543 s and the top's 864 s. Survivors and why no
test at the ports sees them:

- Plane 4, a deskew buffer write when full, plane 10 and top 30, a lane reset synchronizer stage, top 25,
  the ``llr_rx_buffer`` mode bit, top 100, stray close beats while failed or unaligned, top 102,
  ``slot_marker`` against beat 0, and plane 108, an init taken while failed: the reasons of the mutant record
  still hold, for the same places in a new draw.
- Plane 21, lane 0's reset left out of its lock clear (``lane_reset | overrun``): a lane reset empties both
  sides of the elastic buffer, so the silent-lane rule drops the lock 8 core cycles later, while no word of
  the lane can reach the marker search. Only the cycle in which lock drops differs, and a status snapshot is
  up to two rounds old.
- Plane 23, the marker match stuck at 1 for the position while searching: the position is unused in the
  search, and the first marker sets it to 0 with or without the mutant.

Bench time
~~~~~~~~~~

The machine was loaded by other jobs throughout, so run times vary by about a third between runs of the same
bench. The sum of the twelve runs as the sign-off command reports it (``rtl_simulation_s``):

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs in all
     - ``coreclk``
     - ``lap``
   * - ``eda109b`` (apb and coreclk failing early)
     - 27.6 s
     - 0.6 s
     - 11.0 s
   * - ``c2672af``, plane run
     - 38.4 s
     - 5.9 s
     - 10.8 s
   * - ``c2672af``, top run
     - 48.5 s
     - 7.8 s
     - 17.0 s
   * - ``496ffab``, top bench check
     - 32.1 s
     - 4.2 s
     - 9.6 s

The top run at ``c2672af`` went over the 40 s of the design files, so ``496ffab`` dropped the 4 us stop,
which the stops of 257 and 10,000 lane cycles bracket, and the 1.4 ns phase, whose lock and relock watch
moved to the 2 us phase at 0.9 of the lane rate. It also cut the 0.1% slowdown from 14 us to 10 us. At
``496ffab`` the top's bench check passes all twelve runs. The plane's bench check, coverage and mutants were
not run again there, so the figures above are from ``c2672af``.

Unchecked
~~~~~~~~~

- ``OVERFLOWS`` saturation. A count of 65,535 needs as many episodes, several milliseconds of simulated time.
- Whether the ``planeloss`` failure above is in the RTL or in the bench's channel.

The planeloss failure after a tx_clk stop
-----------------------------------------

The top bench takes ``+replay_stop_shift=N``, which starts the section that stops ``tx_clk`` at each beat of a
replayed frame N core cycles later. It is 0 by default, so the sign-off runs are unchanged. We built the bench
with Verilator from the design's files and ``tb/models``, as ``make bench-jitter`` does but without
``LLR_SYNC_JITTER``, and ran ``planeloss`` (seed 4) at every shift from 0 to 50. The sign-off command, with the
default set to 48 for that run only, gives the same failure at the same time::

   fail run/test=planeloss,seed=4: %Error: tb_llr_top.sv:568: Assertion failed in tb_llr_top.wait_status:
   replay with tx_clk stopped: PLANE_STATUS bit 0 of planes 0001 not 1 within 4000 core cycles
   (last 0000431a, IRQ_STATUS 01)

.. list-table:: ``planeloss`` against the shift
   :header-rows: 1

   * - Shift (core cycles)
     - Result
   * - 0 to 32
     - pass
   * - 33 to 47
     - the stop at beat 1, 2 or 3 fails, 19121 ns, status ``a51a``, ``a61a`` or ``a71a``
   * - 48 to 50
     - the stop at beat 0 fails, 18149 ns, status ``431a``

The shifts of 17 and 29 in the earlier note were taken with the early data frames in the middle of the run,
so they map to other shifts here.

Cause
~~~~~

While ``tx_clk`` stands, the channel writes no word, but its lane clocks run on and each edge shows the word
at the same place in its queue again. Each receive lane therefore gets one word repeated for the length of the
stop, and the stream then goes on with nothing lost. The lock's slot counter runs over the copies, so after
the stop every marker arrives off its slot by the number of copies modulo 257. The lock rule of the
specification (section Lanes and alignment markers) keeps lock until three markers in a row are missed, and
deskew and frame alignment follow the slot meanwhile, so every frame is framed off by that amount and fails its
CRC. The table follows shift 48, with times in ns.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 13993.0
     - ``tx_clk`` of plane 0 stops, slot counters of lanes 0 and 1 at 4 and 2
   * - 14017.1
     - forced failure
   * - 14301.7
     - ``tx_clk`` runs again after 256 lane cycles. Lane 0 showed ``5412345893617680`` and lane 1
       ``78ad0c95b9976623`` 256 times each, the counters are at 3 and 1, and one marker is missed.
   * - 14345.1
     - re-enable with both lock bits set, and the handshake starts at 14371.4
   * - 14302 to 14917
     - all 128 frames at ``u_rx.u_link`` fail their CRC. The real marker is in both halves of the beat at
       14610.4, one beat ahead of the slot at 14611.4.
   * - 14917.3
     - third missed marker, lane 0 loses lock and lane 1 at 14919.1
   * - 15337.0
     - plane 0 fails, 1026 core cycles into its handshake
   * - 15539.4
     - both lanes locked and aligned, and all 539 later frames pass their CRC

The two lanes gain the same number of copies, so they stay paired on the same word, and the transmit side puts
each marker on both lanes in the same ``tx_clk`` cycle, 257 words apart outside the stop (13976.4, 14594.5 and
14904.2 ns). Neither pairing nor the beat split is at fault. The shift only moves where the slot counter
stands when ``tx_clk`` restarts. At shift 0 the stop lasts 443 lane cycles, two markers are missed inside it,
the third comes 60 ns after the handshake starts, and the plane is up 685 core cycles into the handshake. At
shift 48 two whole marker periods of misses remain after the restart, and with the relock the handshake would
need about 1,290 core cycles against the bound of 1024.

Classification and fix
~~~~~~~~~~~~~~~~~~~~~~

We take it as a bench artefact. The RTL follows the lock rule and the handshake bound as specified. The lane
clock is recovered from the lane's data (Eltanin-LLR integration notes, section Clocks), so a receiver whose far
transmitter has stopped has no word clock that carries data, and no PHY repeats one data word at the word
rate and then resumes the stream without a slip of its own. The lane clocks in the channel should stop with
``tx_clk``, in whole periods, as the ``pause`` input of the plane clocks already does. The lanes then go
silent, lose lock within a few core cycles by the silent-lane rule, and lock on the real markers after
the restart, before ``recover_plane`` re-enables.

A PHY that delivers other words while its CDR is out of lock would leave a slip of its own, and the lock bits
could then stay set for up to two marker periods of bad frames. ``recover_plane`` re-enables as soon as both
bits are set, so a bench that models such a PHY must wait for a lock taken after the restart.

Unchecked
~~~~~~~~~

- The channel change itself, and ``planeloss`` and ``failover``, the runs that stop ``tx_clk``, with it.
- With the wait placed before the handshake error block instead, shifts of 9 to 12 and 43 to 50 fail the
  early data frame check (``data frame early in the handshake: register 044 reads 00000080, expected
  00000070``). We have not looked into it.
