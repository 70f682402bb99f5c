Zoanthid-DSM interface
======================

This note gives every port and register of ``dsm_top`` and of the hardened
lane ``dsm_lane``, and the rules that a testbench or an integrator needs at
each of them. Cycle counts are in clk_core cycles unless another clock is
named, and a clk_core edge has the number of the cycle that it starts. The
behaviour behind the ports is in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - description
   * - ``clk_core``
     - in
     -
     - 1.0625 GHz main clock (period 0.941 ns)
   * - ``core_rst_n``
     - in
     - async
     - clk_core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - clk_cfg domain reset, active low
   * - ``clk_cfg_out``
     - out
     -
     - forwarded clk_cfg (clk_core divided by 2) for the AXI4-Lite master
   * - ``s_axis_tdata[127:0]``
     - in
     - clk_core
     - one 16-bit two's-complement sample per lane, lane k in bits
       ``[16k+15:16k]``
   * - ``s_axis_tvalid``
     - in
     - clk_core
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - clk_core
     - AXI4-Stream ready, driven straight from a flop
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in/out
     - clk_cfg
     - AXI4-Lite write address channel
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``
     - in/out
     - clk_cfg
     - AXI4-Lite write data channel
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out/in
     - clk_cfg
     - AXI4-Lite write response channel
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in/out
     - clk_cfg
     - AXI4-Lite read address channel
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - out/in
     - clk_cfg
     - AXI4-Lite read data channel
   * - ``irq``
     - out
     - clk_cfg
     - level interrupt, active high
   * - ``clk_tx0`` .. ``clk_tx7``
     - in
     -
     - SerDes word clocks, 531.25 MHz, asynchronous to clk_core and to each other
   * - ``tx0_rst_n`` .. ``tx7_rst_n``
     - in
     - async
     - clk_txK domain resets, active low
   * - ``tx0_data[7:0]`` .. ``tx7_data[7:0]``
     - out
     - clk_txK
     - SerDes data, bit 0 is the earliest bit on the line
   * - ``scan_clk``
     - in
     -
     - 250 MHz shift clock
   * - ``scan_mode``
     - in
     - static
     - 1 selects scan_clk on every clock mux
   * - ``scan_en``
     - in
     - static
     - 1 shifts the chains and forces every clock gate on
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in/out
     - scan_clk
     - chain heads and tails, listed under Scan chains

AXI4-Stream ingest
------------------

A transfer happens at a rising clk_core edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Every transfer carries one sample for each of
the eight lanes, and sample n of the stream is sample n of every lane.

``s_axis_tready`` is high in at most every other cycle, so at most one beat is
taken every two cycles. It is low while a lane's warm-up copy waits for a free
sample slot (specification, Sample buffer (top)). The source may hold
``s_axis_tvalid`` high with the same data for as long as it likes, and may
drop it between beats. TKEEP, TLAST and TUSER are not used.

``s_axis_tready`` is low from cycle f + 2, f being the first clk_core edge
that samples ``core_rst_n`` low. A beat taken before then is cleared by the
reset. The first cycle after the reset in which it is high is given in the
specification (Sample buffer (top)).

Inputs are timed at the sender's flops, whose clk_core insertion matches
ours. They change no earlier than 60 ps and settle by 420 ps after clk_core at
those flops. ``s_axis_tready`` has an output delay of 470 ps.

AXI4-Lite control port
----------------------

The port follows AXI4-Lite with a 32-bit data bus and a 12-bit byte address.
AWPROT and ARPROT are not provided. The low two address bits are ignored.
``s_axil_wstrb`` is ignored and every write replaces the whole register.

The slave takes one transaction at a time. It chooses at each clk_cfg edge at
which it is idle and raises the chosen ready in the next cycle. A write whose
address and data are both valid goes ahead of a read, so a read offered
together with a whole write returns the written value. A read chosen before
the write is whole is taken first.

Our clk_cfg registers are clocked 420 ps after clk_core at our clk_core pin
(mean arrival), and inputs and outputs have budgets of 850 ps against that
420 ps arrival. The master clocks its flops from ``clk_cfg_out``.
``clk_cfg_out`` is tapped at the root of the clk_cfg tree, beside the clk_core
pin at the north edge, and crosses the die to its west pin. It reaches the pin
between 580 ps and 680 ps after clk_core, 629 ps nominal at SS on the routed
top (``top_route_14``, extracted), so a master clocked from it has its flops
about 200 ps after ours plus its own tree, not at 420 ps. That lateness comes
off the master's share of the 850 ps input budgets and off the hold margin of
our outputs at its flops, and adds to their setup margin.

While ``cfg_rst_n`` holds the divider, ``clk_cfg_out`` stays low. It is low
from the 12th clk_core edge of the reset at the latest.

Responses:

.. list-table::
   :header-rows: 1

   * - address range
     - condition
     - response
   * - ``0x000`` .. ``0x0FF``
     - always
     - OKAY
   * - ``0x100`` .. ``0x7FF``
     - clk_core domain out of reset
     - OKAY
   * - ``0x100`` .. ``0x7FF``
     - clk_core domain in reset when the access is taken or before it ends
     - SLVERR, read data 0, write lost
   * - any unlisted address
     - outside ``0x100`` .. ``0x7FF``, or with the clk_core domain out of
       reset
     - OKAY, read data 0, write ignored

A core reset alone never stops the AXI4-Lite port. An access to the clk_core
range that is under way when the core reset is asserted ends with SLVERR,
and no access is lost or left without a response.

Global registers (clk_cfg domain)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x44534D01``
     - block identifier
   * - ``0x004``
     - ``RELEASE_LATENCY``
     - RW
     - 1136
     - ``[10:0]`` release latency L in clk_core cycles
   * - ``0x008``
     - ``IRQ_STATUS``
     - RO
     - 0
     - ``[7:0]`` lane k interrupt level, ``[15:8]`` lane k late-block flag
       (cleared through ``LATE_COUNT``)
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[15:0]`` enables for the bits of ``IRQ_STATUS``
   * - ``0x010``
     - ``CORE_STATUS``
     - RO
     - 0
     - ``[0]`` clk_core domain out of reset

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

``RELEASE_LATENCY`` must only be written while no stream is running (after a
core reset and before the first beat). Each block keeps the latency in force
when it is announced, so a write during a stream moves the release of the
blocks after it against those before it. A cfg reset returns the register to
1,136 (specification, Resets). L must satisfy
``(L + 136) / 128 <= 2 * SUBMODS`` and L >= 700, which at ``SUBMODS`` = 5
allows 700 to 1,144.

``IRQ_STATUS`` and ``irq`` change only at clk_cfg edges. ``IRQ_STATUS``
takes the lane levels and the late flags in every second clk_core cycle, so
it follows a change of an enabled ``STATUS`` bit after 4 or 5 cycles and a
change of a late flag after 2 or 3 cycles, as the clk_cfg phase falls. A lane
level that changes for a single cycle can be missed. The table counts from
the events behind these changes, for enabled bits. An AXI4-Lite access is
taken at the clk_cfg edge of its address handshake, and h is the cycle that
this edge starts.

.. list-table::
   :header-rows: 1

   * - event
     - ``STATUS`` bit or late flag
     - ``IRQ_STATUS`` and ``irq``
   * - lane action reported in cycle m + 1 (specification, Pass attempt)
     - set from m + 3
     - m + 7 or m + 8
   * - block k late in cycle T(k)
     - set from T(k) + 1
     - T(k) + 3 or T(k) + 4
   * - write to a lane's ``STATUS`` taken in h
     - cleared from h + 3
     - h + 8
   * - read of ``LATE_COUNT`` taken in h
     - cleared from h + 2
     - h + 4
   * - write to a lane's ``IRQ_ENABLE`` taken in h
     -
     - h + 8
   * - write to ``IRQ_ENABLE`` (``0x00C``) taken in h
     -
     - ``irq`` from h + 2

``BVALID`` and ``RVALID`` rise in h + 6 for an address in ``0x100`` ..
``0x7FF`` and in h + 2 for any other.

Top clk_core registers
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 8 46

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x100 + 4k``
     - ``LATE_COUNT`` (lane k)
     - RC
     - 0
     - ``[15:0]`` blocks of lane k that were not complete at their release
       time, saturating; a read returns the count and clears it and the late
       flag of lane k

RC registers are cleared by a read. An event in the same cycle as the
clearing read is counted after the clear, so it is never lost.

Lane registers (clk_core domain)
--------------------------------

Lane k occupies ``0x400 + 0x80 * k`` to ``0x47F + 0x80 * k``, with the
register at offset ``4 * i`` at lane register index i.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``GAIN0``
     - RW
     - ``0x800``
     - ``[11:0]`` gain at step 0, unsigned with 11 fraction bits
   * - ``0x04``
     - ``GAIN1``
     - RW
     - ``0x600``
     - gain at step 1
   * - ``0x08``
     - ``GAIN2``
     - RW
     - ``0x400``
     - gain at step 2
   * - ``0x0C``
     - ``GAIN3``
     - RW
     - ``0x300``
     - gain at step 3
   * - ``0x10``
     - ``SOFT_LIMIT``
     - RW
     - see specification
     - ``[15:0]`` soft limit, in units of each state's limit step
   * - ``0x14``
     - ``HARD_LIMIT``
     - RW
     - see specification
     - ``[15:0]`` hard limit, in the same units
   * - ``0x18``
     - ``REPLAY_COUNT``
     - RC
     - 0
     - ``[15:0]`` replays admitted, saturating
   * - ``0x1C``
     - ``LOOP_RESET_COUNT``
     - RC
     - 0
     - ``[15:0]`` loop resets, saturating
   * - ``0x20``
     - ``BLOCK_COUNT``
     - RC
     - 0
     - ``[15:0]`` blocks whose final pass ended, saturating
   * - ``0x24``
     - ``STATUS``
     - W1C
     - 0
     - ``[0]`` a replay was admitted, ``[1]`` a loop reset happened,
       ``[2]`` a replay was refused for lack of time
   * - ``0x28``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[2:0]`` enables for ``STATUS``

The lane interrupt level is ``|(STATUS & IRQ_ENABLE)``. Gains and limits are
read by every sub-modulator at the start of each pass attempt, so a write
takes effect at the next attempt. A lane register write reaches the lane
before its ``BVALID``. Unlisted lane offsets read 0 and ignore writes.

In all three register maps, writes to RO and RC registers have no effect.
Bits outside the listed fields read 0 and ignore writes.

SerDes ports
------------

Each lane sends 8 bits per clk_txK cycle. Bit 0 of ``txK_data`` is the
earliest bit on the line. A modulated word of 64 bits goes out over eight
cycles, bits ``[7:0]`` first. When no word is ready the lane sends the idle
byte ``0x55``, which is also the value during reset. Outputs are timed
against the clk_txK pin with a setup of 660 ps and a hold of 40 ps at the
SerDes.

The bounds below hold for every phase of clk_txK against clk_core. The first
byte of block k is put on ``txK_data`` by a clk_txK edge that comes more than
10 and at most 12 clk_core cycles after edge T(k), so the SerDes takes it 12
to 14 cycles after that edge, except for the blocks that follow a cfg reset
that lowered the latency (specification, Release (top)). The first word is
on ``rel_valid`` in T(k) + 4 (specification, Release (top)), and the
gearbox's port register and write
pointer bring it into the FIFO at edge T(k) + 6. The next clk_txK edge comes
within one clk_txK cycle, that is two clk_core cycles, and takes the pointer
into its synchronizer. Two more clk_txK edges bring the pointer out of the
synchronizer and the byte onto ``txK_data``. If a clk_txK edge coincides
with the pointer change, the synchronizer takes the new pointer at the
following edge.

Let g be the first clk_txK edge that samples ``txK_rst_n`` low. ``txK_data``
is ``0x55`` from clk_txK edge g + 3, after the two synchronizer stages and
the lane's reset register, and it stays ``0x55`` until the first block that
falls due after the discard window below.

A SerDes reset discards every block that falls due from 12 cycles after
``txK_rst_n`` falls until 8 cycles after it rises. It discards no block that
falls due up to 9 cycles after the fall, and none that falls due more than
11 cycles after the rise or more than 21 cycles after the fall, whichever is
later. The second figure is the later one for a pulse shorter than 10
cycles. In between, the clk_txK phase and the moment of each edge of
``txK_rst_n`` decide. The clk_txK side of the gearbox stops at clk_txK edge
g + 3, 6 to 8 cycles after the fall. The clk_core side sees that through a
two-stage synchronizer, drops ``core_run``, raises ``rel_tx_reset`` and
passes it to the release buffer's port register, which adds 3 to 4 cycles.
``core_run`` is low from 8 to 9 cycles after edge g, so its clk_txK
synchronizer shows it low from edge g + 6, and the read pointer is clear
from edge g + 7. The clk_txK side runs again at the later of two edges:
the third clk_txK edge after the first edge that samples ``txK_rst_n`` high,
and edge g + 8, 16 to 18 cycles after the fall (g + 7 when the read pointer
was zero already). The last cycle in which a block that falls due is
discarded starts 2 to 3 cycles after that edge. A block that fell due
before the window and is still in the gearbox when ``txK_data`` turns to
``0x55`` is cut short or lost.

Reset ports
-----------

Every reset port is asynchronous and active low, and is synchronized inside
the block. Minimum assertion lengths:

.. list-table::
   :header-rows: 1

   * - port
     - minimum low time
     - what it resets
   * - ``core_rst_n``
     - 16 clk_core cycles and 4 cycles of every clk_txK
     - ingest, sample and release buffers, the clk_core logic of every lane
   * - ``cfg_rst_n``
     - 16 clk_core cycles
     - the clk_cfg divider, the AXI4-Lite slave and the global registers
   * - ``txK_rst_n``
     - 4 clk_txK cycles and 8 clk_core cycles
     - the clk_txK side of lane K's gearbox

A port whose logic is in reset accepts nothing: ``s_axis_tready`` is low
during a core reset, and the AXI4-Lite channels give no ready during a cfg
reset. The first access may be offered in the first cycle after the reset
port rises.

At power-up the AXI4-Lite outputs and ``irq`` are undefined while
``cfg_rst_n`` is low, because the slave's registers are reset on clk_cfg and
the divider gives no edge until the reset has been released. They are
defined from the first rising edge of ``clk_cfg_out`` after ``cfg_rst_n``
rises. The master is reset by the same ``cfg_rst_n`` and must ignore them
until then. Through every later cfg reset, every valid and ready output and
``irq`` are low from cycle f + 5 or f + 6 to the end of the reset, f being
the first clk_core edge that samples ``cfg_rst_n`` low. An access that is
under way when ``cfg_rst_n`` falls may or may not take effect, and gets no
response.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - chains
     - domain
   * - ``scan_in[0]`` to ``scan_out[0]``
     - top clk_core registers
   * - ``scan_in[1]`` to ``scan_out[1]``
     - top clk_cfg registers
   * - ``scan_in[2+2k]`` to ``scan_out[2+2k]``
     - lane k clk_core registers
   * - ``scan_in[3+2k]`` to ``scan_out[3+2k]``
     - lane k clk_tx register

In the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and every flop is
clocked by ``scan_clk`` through its domain's clock mux. In the ``func`` mode
both are 0.
With ``scan_mode`` at 1, ``scan_en`` at 0 and every reset port low, every
``txK_data`` sends 0x55 from the 8th ``scan_clk`` edge, because each lane's
clk_tx registers are then reset on scan_clk. With ``scan_en`` at 1 this does
not hold, since a shifting flop does not reset.

Lane ports
----------

``dsm_lane`` is hardened once and placed eight times. Every port but the
clocks, ``tx_rst_n``, ``tx_data`` and the scan ports is on clk_core and is
registered on both sides of the lane boundary. A value driven from a flop in
the top in cycle c is seen by a lane register at the end of cycle c, and the
lane logic acts on it in cycle c+1.

.. list-table::
   :header-rows: 1
   :widths: 10 28 6 56

   * - group
     - port
     - dir
     - description
   * - clock
     - ``clk_core``, ``core_reset``
     - in
     - clk_core after the top's scan mux, and the synchronized core reset,
       active high
   * - smp
     - ``smp_req_valid``, ``smp_req_slot[3:0]``, ``smp_req_word[4:0]``,
       ``smp_req_tag[2:0]``
     - out
     - sample word request: slot, word index 0 to 16, and the number of the
       requesting sub-modulator. Slot, word and tag hold their value while
       ``smp_req_valid`` is low.
   * - smp
     - ``smp_rsp_valid``, ``smp_rsp_data[63:0]``, ``smp_rsp_tag[2:0]``
     - in
     - sample word response, with the tag of its request
   * - blk
     - ``blk_ready_valid``, ``blk_ready_slot[3:0]``, ``blk_ready_num[3:0]``
     - in
     - block k is complete in its sample slot; block number modulo 16
   * - blk
     - ``blk_latency[10:0]``
     - in
     - release latency L. Block k is timed with the value on the port in
       cycle R(k), the cycle before its ``blk_ready_valid``.
   * - blk
     - ``blk_free_valid``, ``blk_free_slot[3:0]``
     - out
     - the final pass of the block in this slot has ended, so the slot is free
   * - bits
     - ``bits_valid``, ``bits_data[63:0]``, ``bits_num[3:0]``,
       ``bits_word[2:0]``
     - out
     - a finished bit word of block ``bits_num``, word index 0 to 7
   * - rel
     - ``rel_valid``, ``rel_data[63:0]``
     - in
     - a released word for the gearbox FIFO
   * - rel
     - ``rel_credit``
     - out
     - one gearbox FIFO entry was freed (one pulse per entry)
   * - rel
     - ``rel_tx_reset``
     - out
     - the gearbox is held in reset (either side); the release buffer
       discards due blocks while it is high
   * - cfg
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr[4:0]``, ``cfg_wdata[31:0]``
     - in
     - register access strobe, one cycle per access, lane register index
   * - cfg
     - ``cfg_rdata[31:0]``
     - out
     - read data, valid two cycles after ``cfg_valid`` is high on the port,
       held until the next access
   * - irq
     - ``irq_level``
     - out
     - lane interrupt level
   * - tx
     - ``clk_tx``, ``tx_rst_n``
     - in
     - SerDes clock and its raw reset
   * - tx
     - ``tx_data[7:0]``
     - out
     - SerDes data on clk_tx
   * - scan
     - ``scan_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - chain 0 is the lane's clk_core registers, chain 1 its clk_tx registers;
       both shift on scan_clk, which the top drives into ``clk_core``

Rules at the lane ports:

- The lane keeps at most four sample word requests outstanding. A request
  is outstanding from the cycle it is driven until its response is seen.
- The top answers a request that is on the port in cycle c in cycle c + 7 at
  the latest, and in request order. The lane's word deadlines are sized for
  this bound (specification, Word request service).
- ``blk_ready_valid`` pulses once per block, in block order. ``blk_free_valid``
  pulses once per block, but blocks can end out of order.
- Bit words of one block can arrive in any order and can be sent again by a
  replay. Word 7 is sent exactly once per block, last, after its final pass.
- The release buffer starts with four credits. It sends a word only while it
  holds a credit, and gets one back with each ``rel_credit`` pulse. When
  ``rel_tx_reset`` falls it sets its credits to four again.

The sample buffer meets the answer bound by construction. A request that is
on the port in cycle c is registered, queued in c + 1 and read from the RAM
in c + 2, and its answer is on the port three cycles after the read, so an
unhindered answer comes in c + 5. Only RAM writes delay a read, because
writes win the single port:

- A word write comes at most once in eight cycles, since a beat is taken at
  most every other cycle and a word holds four samples.
- The write of word 16 is followed by at most one warm-up copy. A copy that
  has to wait for a slot stalls the ingest, so the next word write is again
  at least eight cycles after it.
- Writes therefore take at most two cycles in any eight. Requests come at
  most one a cycle, so a queue builds only in write cycles, and a request
  is outstanding for at least six cycles, so the four credits leave at least
  two cycles without a request in every six, in which that queue drains.

A request thus waits at most two cycles for its read. The answer bench of
``tests/unit/test_sample_requests.py`` reaches the seven cycles and checks
that no answer takes longer.
