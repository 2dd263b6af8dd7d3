Eltanin-LLR interface
=====================

``llr_top`` is the block that chip integration places. It contains four ``llr_plane`` partitions, which take
no parameter override. Every signal is active high unless its name ends in ``_n``. Frame layout, link
behaviour and reset lengths are in the specification (Eltanin-LLR specification, sections Frames, Link
protocol and Resets).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - core clock (941.18 ps) and its reset
   * - ``host_tx_valid``, ``host_tx_ready``, ``host_tx_data``
     - in, out, in
     - 1, 1, 512
     - core_clk
     - host transmit frames; a frame is taken in a cycle with both valid and ready high, and
       ``host_tx_ready`` is registered; ``host_tx_valid`` may fall before the frame is taken
   * - ``host_rx_valid``, ``host_rx_ready``, ``host_rx_data``
     - out, in, out
     - 1, 1, 512
     - core_clk
     - received frames in tag order; valid holds with stable data until ready
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     - 
     - register clock (4 ns) and its reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - 
     - apb_clk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 
     - apb_clk
     - APB completer signals
   * - ``apb_irq``
     - out
     - 1
     - apb_clk
     - level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``laneN_rx_clk``, ``laneN_rx_rst_n``, ``laneN_rx_data[63:0]``
     - in
     - 
     - laneN_rx_clk
     - receive lane N (0 to 7); plane P uses lanes 2P and 2P+1
   * - ``laneN_tx_data[63:0]``
     - out
     - 64
     - planeP_tx_clk
     - transmit lane N
   * - ``planeP_tx_clk``, ``planeP_tx_rst_n``
     - in
     - 1
     - 
     - transmit clock of plane P (0 to 3) and its reset
   * - ``scan_en``, ``scan_in[40:0]``, ``scan_out[40:0]``
     - in, in, out
     - 
     - 
     - scan shift; chains 0 to 7 are the top's ``core_clk`` flops, chain 8 its ``apb_clk`` flops, and chains
       9+8P to 16+8P are plane P's chains 0 to 7

Output registers
----------------

Each host and APB output comes from a register of the top. The table gives the register that starts the
worst path to the port in the synthesized netlist and the number of cells between that register and the
pin. A bus is given by its worst bit. The figures come from ``make output-stages`` on the netlist of
``make synth-llr_top`` at commit ``a8770cf``. An output with logic after its register has the reason in the last column.

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Cells
     - Reason for logic after the register
   * - ``host_tx_ready``
     - ``u_tx_host.ready``
     - 1
     - none, the cell is the register's output inverter
   * - ``host_rx_valid``
     - ``u_out_stage.held``
     - 1
     - The valid flag is the OR of the two bits of the output stage's entry count, one NAND of the registers'
       inverted outputs. Both bits take the reset at the same edge, from the stage's own reset register.
   * - ``host_rx_data[511:0]``
     - ``u_out_stage.slice_select``, the read select copy of the bit's slice
     - 4
     - Two buffers of the select copy, which drives 32 bits, and the output stage's read multiplexer over
       its three entries. A register after the multiplexer would
       add a cycle to the six-cycle merge latency (Eltanin-LLR specification, section Merge latency).
   * - ``apb_prdata[31:0]``
     - ``u_apb_regs.apb_prdata``
     - 1
     - none, the cell is the register's output inverter
   * - ``apb_pready``
     - ``u_apb_regs.ready``
     - 1
     - none, the cell is the register's output inverter
   * - ``apb_pslverr``
     - ``u_apb_regs.apb_pslverr``
     - 1
     - none, the cell is the register's output inverter
   * - ``apb_irq``
     - ``u_apb_regs.irq_status`` and ``u_apb_regs.irq_enable``
     - 3
     - The level interrupt is the OR of ``IRQ_STATUS & IRQ_ENABLE``, formed after both registers so that a
       write to either shows on the pin in the next cycle. At synthesis the path has 1.7 ns of slack.

Every bit of ``apb_prdata`` can read 1, since ``OVERFLOWS`` carries lane 1's count in bits [31:16].

Plane ports
-----------

All core-side ports are registered inside the plane and in the top, except ``rxf_ready``, which is the OR of
two registers of the top (see the specification, section Top receive and merge).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx0_clk``, ``rx0_rst_n``, ``rx0_data``
     - in
     - 1, 1, 64
     - receive lane 0 (beat bits [63:0])
   * - ``rx1_clk``, ``rx1_rst_n``, ``rx1_data``
     - in
     - 1, 1, 64
     - receive lane 1 (beat bits [127:64])
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     - transmit clock and reset
   * - ``tx0_data``, ``tx1_data``
     - out
     - 64
     - transmit lanes, registered on ``tx_clk``
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``txq_valid``, ``txq_data``, ``txq_last``
     - in
     - 1, 128, 1
     - transmit queue beats from the top; every valid beat is taken
   * - ``txq_credit``
     - out
     - 1
     - one pulse for each freed beat slot of the transmit FIFO (16 after reset)
   * - ``rxf_valid``, ``rxf_data``, ``rxf_last``, ``rxf_good``
     - out
     - 1, 128, 1, 1
     - received frame beats; ``rxf_good`` is meaningful with ``rxf_last``
   * - ``rxf_ready``
     - in
     - 1
     - the top has a free frame buffer, or one that is written in this cycle; sampled at a frame's first beat
       only
   * - ``drain_valid``, ``drain_data``, ``drain_last``
     - out
     - 1, 128, 1
     - drained frame beats, four consecutive beats per frame
   * - ``drain_ready``
     - in
     - 1
     - one-cycle grant for one drained frame
   * - ``credit_valid``, ``credit_tag``
     - out
     - 1, 16
     - credit from the last beat of a good received frame
   * - ``head_tag``
     - in
     - 16
     - the top's merge head, sent as credit
   * - ``cfg_replay_timeout[15:0]``, ``cfg_retry_limit[3:0]``, ``cfg_lock_timeout[15:0]``
     - in
     - 
     - configuration, static between handshake rounds
   * - ``cfg_force_fail``, ``cfg_reenable``
     - in
     - 1
     - one-cycle commands, and ``cfg_force_fail`` is held high while the top recalls the plane
   * - ``sts_up``, ``sts_failed``, ``sts_draining``, ``sts_lock[1:0]``, ``sts_next_seq[7:0]``
     - out
     - 
     - status levels
   * - ``sts_overrun[1:0]``
     - out
     - 2
     - level per lane, high while the core side sees an overrun episode of that lane
   * - ``sts_ack_count``
     - out
     - 8
     - frames freed by acknowledgement since the core reset, modulo 256 (drained frames are not counted)
   * - ``sts_fail_event``, ``sts_init_error``, ``sts_crc_error``, ``sts_seq_error``, ``sts_replay``,
       ``sts_timeout``
     - out
     - 1
     - one-cycle event pulses
   * - ``sts_overflow[1:0]``
     - out
     - 2
     - one-cycle pulse per lane at the start of each overrun episode
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 
     - chains 0 to 4 on ``core_clk``, 5 on ``rx0_clk``, 6 on ``rx1_clk``, 7 on ``tx_clk``

Registers
---------

APB transfers complete with no wait state. An access to an address that is not listed sets ``apb_pslverr``,
and a read returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - ro
     - 0x4C4C5201
     - block identifier
   * - 0x004
     - ``CONTROL``
     - wo
     - 0
     - [3:0] force fail of plane P, [11:8] re-enable of plane P; write 1 to act, reads 0
   * - 0x008
     - ``REPLAY_TIMEOUT``
     - rw
     - 1024
     - [15:0] core cycles without ack progress before a rewind; values below 64 act as 64 and read back as
       written
   * - 0x00C
     - ``RETRY_LIMIT``
     - rw
     - 4
     - [3:0] replays in a row without ack progress; 0 acts as 1 and reads back as written
   * - 0x010
     - ``LOCK_TIMEOUT``
     - rw
     - 4096
     - [15:0] core cycles out of lock before the plane fails; values below 1024 act as 1024 and read back
       as written
   * - 0x014
     - ``IRQ_STATUS``
     - rw1c
     - 0
     - [3:0] plane P failed, [7:4] plane P received an init while up, [11:8] plane P receive overrun
   * - 0x018
     - ``IRQ_ENABLE``
     - rw
     - 0
     - [11:0] enables of ``IRQ_STATUS``
   * - 0x020 + 4P
     - ``PLANE_STATUS``
     - ro
     - 0
     - [0] up, [1] failed, [2] draining, [4:3] lane lock, [6:5] lane overrun, [15:8] next sequence number
   * - 0x040 + 16P
     - ``CRC_ERRORS``
     - ro, write clears
     - 0
     - [15:0] frames with a bad CRC, saturating
   * - 0x044 + 16P
     - ``SEQ_ERRORS``
     - ro, write clears
     - 0
     - [15:0] sequence errors and refused frames, saturating
   * - 0x048 + 16P
     - ``REPLAYS``
     - ro, write clears
     - 0
     - [15:0] rewinds, saturating
   * - 0x04C + 16P
     - ``TIMEOUTS``
     - ro, write clears
     - 0
     - [15:0] rewinds by replay timeout, saturating
   * - 0x080 + 4P
     - ``OVERFLOWS``
     - ro, write clears
     - 0
     - [15:0] lane 0 and [31:16] lane 1 overrun episodes, each saturating; a write clears both

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two planes commit frames of one tag
     - Both are in one bank, whose write slots are serial. The first written sets the bit; the second finds it
       set and is dropped. Which one is first is free.
   * - A frame buffer's write and the head's read of one bank in one cycle
     - Cannot happen: writes and reads of a bank use opposite phases.
   * - A frame waits for a write slot while the head frame waits too
     - The head frame is written first.
   * - A drained frame and a host frame for one queue entry
     - The drained frame goes first.
   * - A force fail and a re-enable of one plane in one write
     - The force fail acts first and the re-enable in the next round, so the plane ends re-enabled.
   * - An APB write to ``CONTROL`` while the plane fails on its own
     - Both are taken. A force fail of a failed plane does nothing; a re-enable restarts it.
   * - ``IRQ_STATUS`` write-1-to-clear in the round in which a new event of that bit arrives
     - The event wins and the bit stays set.
   * - A counter clear and a counted event in one ``core_clk`` cycle
     - The clear acts first, so the counter reads 1. Events earlier in the round of the clear are cleared
       with the count.
   * - An error, then the expected frame accepted before the nack is sent
     - The nack is not sent, and the next frame carries the ack.
   * - A nack and a replay timeout of one plane in one cycle
     - One rewind, counted in ``REPLAYS`` only.
   * - ``credit_valid`` from several planes in one cycle
     - The one furthest ahead of the current credit is taken.
