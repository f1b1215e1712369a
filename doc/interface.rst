NDEC interface
==============

NDEC takes soft symbols from the tracking engine on an AXI4-Stream slave, decodes them, and sends decoded messages to the position engine on an AXI4-Stream master. Firmware configures it and reads its status over an AXI4-Lite slave, and is told of events by one level interrupt. This document gives everything that can be seen at the ports and registers. The decoding rules that decide the payload bits are in the plan (sections "Viterbi decoder", "LDPC decoder" and "HAS and CRC"), and the Python model in model/ computes them bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 80 MHz (12.5 ns). Decoders, deinterleaver, HAS store, output.
   * - ``ctl_clk``
     - in
     - 40 MHz (25 ns), from the same root as ``core_clk``. Every rising edge of ``ctl_clk`` coincides with a rising edge of ``core_clk``.
   * - ``sym_clk``
     - in
     - 65.472 MHz (15.2737 ns), asynchronous to the other two. Symbol input only. It may stop and restart at any time outside a reset.
   * - ``core_rst_n``
     - in
     - Active low, asynchronous to every clock.
   * - ``ctl_rst_n``
     - in
     - Active low, asynchronous to every clock.
   * - ``sym_rst_n``
     - in
     - Active low, asynchronous to every clock.

Each reset is sampled by a two-flop synchronizer in its own domain, and both assertion and release take effect on a clock edge of that domain, two to three cycles after the pin changes. A reset that an interface shares is also synchronized into the domain on the other side. Every reset must be held low for at least 100 ns with all three clocks running. That covers three cycles of the slowest clock (``ctl_clk``) for the synchronizers, with margin for a synchronizer stage that is metastable.

What each reset clears:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Does not clear
   * - ``sym_rst_n``
     - Both halves of the symbol FIFO, and the page that the deinterleaver was receiving (it is dropped without an error count). A page whose last beat the deinterleaver had already taken is kept and decoded.
     - Pages already complete in the deinterleaver, the decoders, the HAS store, the output, the registers.
   * - ``core_rst_n``
     - Both halves of the symbol FIFO, the deinterleaver, every decoder, the HAS store and its page-information FIFO, the GF engine, the output FIFO and ``msg_tvalid``, and the core-side status and counters.
     - The registers that hold configuration (``CTRL``, ``LEO_RATEn``, ``GF_COEFn``), ``IRQ_STATUS`` and ``IRQ_ENABLE``.
   * - ``ctl_rst_n``
     - ``CTRL``, ``LEO_RATEn``, ``GF_COEFn``, ``IRQ_STATUS``, ``IRQ_ENABLE``, the AXI4-Lite handshakes and ``ctl_irq``. Core events that occur while it is asserted are not recorded.
     - Core-side state. A GF run or a HAS free that was already accepted completes, and the run uses the coefficients that ``GF_COEFn`` held when its start was accepted.

While a reset is in effect the interface behind it accepts nothing. ``sym_tready`` is low until both FIFO halves are out of reset, and rises at the 5th or 6th ``sym_clk`` edge after the later of ``sym_rst_n`` and ``core_rst_n`` rises (at the 7th at most if a synchronizer's first stage goes metastable). ``msg_tvalid`` is low during a core reset, and all AXI4-Lite ready outputs are low during a ctl reset. During a core reset alone, ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` stay low for core-side addresses (0x100 to 0x1FF) until the core has left reset. Ctl-side addresses work normally, except that a read is then taken in the cycle after its valid is first seen, as a write always is. A transfer offered in the first cycle after a reset ends waits for its ready and is then taken like any other.

Symbol input
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sym_tdata[31:0]``
     - in
     - Eight soft symbols. Symbol k of the beat is ``sym_tdata[4k+3:4k]``, 4-bit two's complement, in received order.
   * - ``sym_tuser[7:0]``
     - in
     - ``[5:0]`` channel, ``[7:6]`` signal type (0 I/NAV, 1 F/NAV, 2 E6-B, 3 LEO). Read from the first beat of a packet.
   * - ``sym_tlast``
     - in
     - Last beat of a packet.
   * - ``sym_tvalid``
     - in
     - Beat valid.
   * - ``sym_tready``
     - out
     - Beat accepted in a ``sym_clk`` cycle where both are high.

One packet carries one page, without its synchronization pattern. A positive symbol favours bit 0 and a negative one favours bit 1. The packet length is fixed by the signal type:

.. list-table::
   :header-rows: 1

   * - Type
     - Symbols
     - Beats
     - Interleaver blocks
   * - I/NAV
     - 480
     - 60
     - two blocks of 30 columns by 8 rows (even part, then odd part)
   * - F/NAV
     - 488
     - 61
     - one block of 61 columns by 8 rows
   * - E6-B
     - 984
     - 123
     - one block of 123 columns by 8 rows
   * - LEO
     - 384
     - 48
     - none

A packet whose ``sym_tlast`` comes on a beat other than the last one above is malformed. It is dropped, counted in ``PAGE_ERRORS`` and reported by ``IRQ_STATUS.page_error``. If ``sym_tlast`` comes early, the page ends there. If it has not come by the last beat, the page is dropped and beats are discarded up to and including the next beat with ``sym_tlast``. A LEO packet whose channel has rate code 3 in the rate table is also dropped as malformed. ``sym_tuser`` on beats after the first is ignored.

The input buffers two pages. A new packet waits (``sym_tready`` low once the 16-beat FIFO is full) while both page slots hold pages that have not been read by their decoder yet.

Message output
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``msg_tdata[31:0]``
     - out
     - Header word, then payload words.
   * - ``msg_tlast``
     - out
     - Last word of a message.
   * - ``msg_tvalid``
     - out
     - Word valid. Once high, it stays high with the word unchanged until accepted.
   * - ``msg_tready``
     - in
     - Word accepted in a ``core_clk`` cycle where both are high.

Each message is a header word followed by its payload words. Payload bits are packed from the most significant bit: bit i of the payload is ``word[i / 32]`` bit ``31 - i % 32``, and unused bits of the last word are 0.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:26
     - channel
     - From the packet's ``sym_tuser``; 0 for a GF engine message.
   * - 25:24
     - type
     - Signal type; 2 (E6-B) for a GF engine message.
   * - 23
     - crc_ok
     - 1 when the page's CRC-24Q remainder is zero; 1 for a GF engine message.
   * - 22
     - converged
     - LDPC only: the stop condition held in the last iteration run; 0 for other sources.
   * - 21:20
     - source
     - 0 Viterbi, 1 LDPC, 2 GF engine.
   * - 19:16
     - iterations
     - LDPC only: iterations run, 1 to 10; 0 for other sources.
   * - 15:8
     - tag
     - GF engine only: ``GF_CTRL.tag`` of the run; 0 for other sources.
   * - 7:5
     - reserved
     - 0
   * - 4:0
     - words
     - Payload words that follow.

.. list-table:: Payload of each message
   :header-rows: 1

   * - Message
     - Payload bits
     - Words
   * - I/NAV page
     - 228: the 114 data bits of the even part, then the 114 of the odd part
     - 8
   * - F/NAV page
     - 238: 214 data bits and 24 CRC bits
     - 8
   * - E6-B page
     - 486: 462 data bits and 24 CRC bits
     - 16
   * - LEO codeword, rate 1/2, 2/3, 3/4
     - 192, 256 or 288 information bits, the last 24 of them CRC bits
     - 6, 8 or 9
   * - GF engine row
     - 448: 14 words
     - 14

Every page gives a message, whatever its CRC result. Messages from the three sources are never interleaved. Sources are served round robin at message boundaries (after the Viterbi decoder the LDPC decoder has priority, then the GF engine, then the Viterbi decoder again), and each source's messages leave in the order in which that source finished them. ``msg_tready`` may be held low for any time. A source whose message is waiting stops when its next message is complete, so backpressure reaches ``sym_tready`` in the end and no page is lost.

Control port
------------

AXI4-Lite slave on ``ctl_clk``, 32-bit data and 12-bit byte addresses. Only full-word accesses are defined: ``ctl_wstrb`` must be 4'b1111, and a write with any other strobe is ignored and answered with SLVERR. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ctl_awaddr[11:0]``, ``ctl_awvalid``, ``ctl_awready``
     - in, in, out
     - Write address.
   * - ``ctl_wdata[31:0]``, ``ctl_wstrb[3:0]``, ``ctl_wvalid``, ``ctl_wready``
     - in, in, in, out
     - Write data.
   * - ``ctl_bresp[1:0]``, ``ctl_bvalid``, ``ctl_bready``
     - out, out, in
     - Write response: 0 OKAY, 2 SLVERR.
   * - ``ctl_araddr[11:0]``, ``ctl_arvalid``, ``ctl_arready``
     - in, in, out
     - Read address.
   * - ``ctl_rdata[31:0]``, ``ctl_rresp[1:0]``, ``ctl_rvalid``, ``ctl_rready``
     - out, out, out, in
     - Read data and response.
   * - ``ctl_irq``
     - out
     - Level interrupt, registered: high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

The slave takes one write and one read at a time. ``ctl_awready`` and ``ctl_wready`` are one registered signal. It rises only at an edge at which ``ctl_awvalid`` and ``ctl_wvalid`` are both high and no write response remains waiting, so the address and data are always taken together, in the cycle after that edge. A master may present either channel first and must hold each valid until its handshake. The write response follows in the next cycle. A read is accepted in a cycle with ``ctl_arvalid`` and ``ctl_arready`` high, and its data follows in the next cycle. The write readies stay low while a write response waits, and ``ctl_arready`` while read data waits. A write and a read accepted in the same cycle act as if the read came first. An address that is not in the map reads 0, ignores writes, and answers SLVERR.

Registers
---------

Addresses from 0x100 to 0x1FF are core-side: they read or act on state in the ``core_clk`` domain. The rest are ctl-side.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4E444543
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - ``[0]`` ldpc_early_stop: LDPC decoding stops on the stop condition. ``[1]`` has_store: E6-B pages with a HAS page are stored.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Event bits, set by the event and cleared by writing 1. ``[0]`` page_error, ``[1]`` has_page, ``[2]`` has_drop, ``[3]`` gf_done, ``[4]`` gf_refused.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable for each bit of ``IRQ_STATUS``. A write acts on ``ctl_irq`` from the edge that accepts it.
   * - 0x010 to 0x01C
     - ``LEO_RATE0`` to ``LEO_RATE3``
     - RW
     - 0
     - LEO code rate of each channel: channel 16n + j is ``LEO_RATEn[2j+1:2j]``. 0 rate 1/2, 1 rate 2/3, 2 rate 3/4, 3 invalid.
   * - 0x100
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` viterbi_busy, ``[1]`` ldpc_busy, ``[2]`` gf_busy, ``[3]`` slot0_full, ``[4]`` slot1_full (the slot holds a complete page that its decoder has not finished reading), ``[11:8]`` page-information FIFO entries (0 to 8).
   * - 0x104
     - ``PAGE_ERRORS``
     - RO
     - 0
     - Malformed packets dropped, 16 bits, stops at 0xFFFF.
   * - 0x108
     - ``HAS_DROPS``
     - RO
     - 0
     - HAS pages not stored because no slot or no page-information entry was free, 16 bits, stops at 0xFFFF.
   * - 0x10C
     - ``HAS_USED``
     - RO
     - 0
     - One bit for each of the 32 slots of the HAS store: 1 while the slot holds a page.
   * - 0x110
     - ``HAS_FREE``
     - WO
     - 
     - Writing 1 to bit s frees slot s if the slot holds a page when the write reaches the core. A write during a GF run is held and takes effect when the run ends.
   * - 0x114
     - ``HAS_INFO``
     - RO
     - 0
     - Head of the page-information FIFO: ``[31]`` valid, ``[28:24]`` slot, ``[23:0]`` HAS header. Reading it with valid set removes the entry; reading it empty returns 0.
   * - 0x120 to 0x13C
     - ``GF_COEF0`` to ``GF_COEF7``
     - RW
     - 0
     - Decoding-matrix row: the coefficient of slot 4n + b is ``GF_COEFn[8b+7:8b]``. A write during a GF run is refused.
   * - 0x140
     - ``GF_CTRL``
     - WO
     - 
     - ``[0]`` start, ``[15:8]`` tag. Writing with start set starts a run. A write during a run is refused.
   * - 0x144
     - ``GF_STATUS``
     - RO
     - 0
     - ``[0]`` busy.

Bits that the table does not name read 0 and ignore writes. A write to ``GF_COEFn`` or ``GF_CTRL`` during a run is refused whatever its strobe. A refused write changes nothing, answers SLVERR and sets ``IRQ_STATUS.gf_refused``. Writes to read-only registers with a full strobe are ignored and answer OKAY, and reads of write-only registers return 0 with OKAY. ``GF_COEFn`` is stored on the ctl side, so a core reset leaves it unchanged. The busy bits of ``STATUS`` and ``GF_STATUS`` read 1 from the ctl cycle after a start is accepted. Reads of ``IRQ_STATUS`` show events up to the cycle before the read. An event and a write of 1 to its bit in the same cycle leave the bit set.

A page takes ``LEO_RATEn`` when the deinterleaver takes its first beat, and an E6-B page takes ``CTRL.has_store`` when its first word reaches the HAS store. A codeword takes ``CTRL.ldpc_early_stop`` when its decoding starts, after it has been loaded. A later write or a ctl reset acts only on pages that reach that point afterwards.

Events
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - page_error
     - A malformed packet is dropped.
   * - has_page
     - A page is stored in the HAS store and its entry is added to the page-information FIFO.
   * - has_drop
     - A HAS page is not stored because every slot is used or the page-information FIFO holds 8 entries.
   * - gf_done
     - A GF run has put its message into its output buffer.
   * - gf_refused
     - A write to ``GF_COEFn`` or ``GF_CTRL`` is refused.

Every event is seen exactly once, however close events come, because the core holds each one until the ctl side has taken it.

The ctl side takes a core event at the first ``ctl_clk`` edge after the ``core_clk`` edge that ends the event's cycle. From that edge the bit reads as set in ``IRQ_STATUS``, and ``ctl_irq`` is high if the bit is enabled. An event whose core cycle ends between two ``ctl_clk`` edges is therefore taken one core cycle later, and one whose cycle ends on a ``ctl_clk`` edge two core cycles later. Delaying an event by one core cycle moves ``ctl_irq`` by no ``ctl_clk`` cycle or by one, alternately. A write of 1 to the bit that is accepted at the edge that takes the event is the case of an event and a write in the same cycle, so the bit stays set and ``ctl_irq`` rises. A write accepted at the next edge clears it, and ``ctl_irq`` is then high for exactly one ``ctl_clk`` cycle.

HAS store and GF engine
-----------------------

An E6-B page is a HAS page when its CRC is good, ``CTRL.has_store`` is 1, and its HAS header (page bits 14 to 37, the first 24 bits after 14 reserved bits, with page bit 14 as header bit 23) is neither 0xAF3BC3 (a dummy page) nor has status bits ``[23:22]`` equal to 3 ("do not use"). Such a page is written, as payload bits 14 to 461 in 14 words, into the lowest free slot, the slot's ``HAS_USED`` bit is set, and an entry with the slot and header joins the page-information FIFO. When no slot is free or the FIFO is full the page is not stored, ``HAS_DROPS`` counts it and has_drop is raised. The page's message is sent on ``msg_`` in every case.

A GF run computes, for each of the 14 words w and each byte b, the sum over the 32 slots s of ``coef[s] * page[s][w].byte[b]`` in GF(256) with the polynomial x^8 + x^4 + x^3 + x^2 + 1, addition being XOR. Slots whose coefficient is 0 add nothing; the engine reads every slot, used or free. The run takes 14 x 32 reads and sends one message with the header described above. While it runs, writes to ``GF_COEFn`` and ``GF_CTRL`` are refused and ``HAS_FREE`` writes are held until the run ends, so a run always reads the pages that were stored when it started, apart from pages stored into free slots during the run. Firmware that wants a stable result gives free slots a coefficient of 0.

A ``HAS_FREE`` write accepted at a ``ctl_clk`` edge reaches the core in the core cycle that ends at the next ``ctl_clk`` edge. The write frees only the slots of its mask that hold a page in that cycle. A write that is held during a GF run keeps that set of slots and frees it when the run ends. A page that is stored in the cycle in which the write reaches the core, or later while the write is held during a run, keeps its slot, its ``HAS_USED`` bit and its ``HAS_INFO`` entry. A free leaves the page-information FIFO as it is, so firmware frees only slots whose ``HAS_INFO`` entries it has read, and may do that at any time. A write of all ones frees every page stored so far, and the unread entries of those pages then name free slots, which later pages may take.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Messages from two or three sources complete in the same cycle.
     - Round robin as above; the order between sources is otherwise free, and a bench must accept any order that keeps each source's own order.
   * - ``HAS_FREE`` written during a GF run.
     - Held; the slots are freed in the cycle after the run's message is complete.
   * - ``HAS_FREE`` reaches the core in the cycle in which a page is stored into one of its slots.
     - The page is kept, because its slot did not hold a page when the write arrived. A write that reaches the core one cycle later frees it.
   * - ``GF_COEFn`` or ``GF_CTRL`` written during a run.
     - Refused, SLVERR, gf_refused.
   * - ``HAS_INFO`` read in the cycle in which an entry is added.
     - The read returns the head as it was before; the new entry is added.
   * - Both page slots full when a packet starts.
     - The packet waits in the FIFO and then behind ``sym_tready``.
   * - LDPC decoder busy when a LEO page is complete, or Viterbi decoder busy when a Galileo page is complete.
     - The page stays in its slot until the decoder is free. Pages are handed to decoders in the order in which they were received.
   * - Page-information FIFO full.
     - The HAS page is dropped as above.
   * - A ``HAS_INFO`` read or a ``HAS_FREE`` reaches the core while a HAS page is being written into the store.
     - The page's slot and the FIFO room were decided when its first word reached the store, at least 14 core cycles before has_page or has_drop. A page that was to be dropped is dropped even if the read or free makes room.
   * - A core-side access accepted in the ctl cycle in which the core enters reset.
     - It has no effect, reads 0 and answers SLVERR.
   * - ``GF_CTRL`` start while the previous GF message still waits for the arbiter.
     - Accepted. The engine is busy at once but begins reading when the previous message has left its buffer, so gf_done follows that message.
   * - A held ``HAS_FREE`` whose mask covers a slot that receives a page during the run.
     - The page is kept. The held write frees only the slots that held a page when it reached the core.
