Rotala-ZRWA interface
=====================

Rotala-ZRWA keeps the staging slots of the zone random-write areas. The
command processor sends it LOOKUP, UPDATE and FLUSH descriptors on the west
edge and receives one response for each. The flash write path takes copy
descriptors from the south edge and returns a completion for each flushed
zone. Software reads identification, status and event counters over AXI4-Lite
on the north edge.

Everything in this document is seen at the ports of ``zrwa_top``. The
partition ports are described in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 937.5 MHz
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 468.75 MHz, rising edges on every second ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous to both clocks
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command handshake on ``core_clk``
   * - ``cmd_data``
     - in
     - 128
     - command descriptor
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake on ``core_clk``
   * - ``rsp_data``
     - out
     - 96
     - response descriptor
   * - ``cpy_valid``, ``cpy_ready``
     - out, in
     - 1, 1
     - copy descriptor handshake on ``core_clk``
   * - ``cpy_data``
     - out
     - 128
     - copy descriptor
   * - ``fcmp_valid``, ``fcmp_ready``
     - in, out
     - 1, 1
     - flush completion handshake on ``core_clk``
   * - ``fcmp_data``
     - in
     - 32
     - flush completion
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``, ``axil_awprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - write address channel on ``axi_clk``
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``, ``axil_arprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan chains (see the specification for the chain map)

Every handshake is the usual valid/ready pair. A transfer takes place at a
rising edge at which both are high. A valid that is high stays high, with its
data unchanged, until the transfer. Ready may rise and fall freely.
``axil_awprot`` and ``axil_arprot`` are accepted and ignored.

Commands
--------

A command is 128 bits. The opcode is in bits 127:124 and a tag chosen by the
command processor in bits 123:108. The tag comes back unchanged in every
response to the command. Bits 107:0 hold the payload.

A zone is named by 9 bits and a sector by 6 bits. ``zone[1:0]`` selects one of
the four banks and ``zone[8:2]`` is the zone's index inside that bank.

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - command
     - payload
   * - ``4'h1``
     - LOOKUP
     - four lanes, lane *i* in bits 16 *i* + 15 : 16 *i*; bits 107:64 reserved
   * - ``4'h2``
     - UPDATE
     - ``zone`` in 14:6, ``sector`` in 5:0, write tag in 17:16; bits 107:18 and 15 reserved
   * - ``4'h3``
     - FLUSH
     - ``zone`` in 14:6; bits 107:15 and 5:0 reserved
   * - any other
     - unknown
     - none

.. list-table:: LOOKUP lane (16 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15
     - lane valid
   * - 14:6
     - zone
   * - 5:0
     - sector

The fields of a lane whose valid bit is 0 are ignored. Reserved bits must be
zero.

Table entry
-----------

An entry names where a sector is staged. It is 16 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - valid
   * - 14:13
     - write tag of the UPDATE that staged the sector
   * - 12:0
     - slot, 0 to 8,191, in the bank's own staging area

A sector that is not staged reads as an all-zero entry. Slots belong to a
bank, so the command processor forms the DRAM address from the bank number
(``zone[1:0]``) and the slot.

Responses
---------

A response is 96 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:92
     - kind: ``4'h1`` LOOKUP, ``4'h2`` UPDATE, ``4'h3`` FLUSH accept, ``4'h4`` FLUSH_DONE, ``4'h0`` answer to an unknown opcode
   * - 91:90
     - status: ``2'b00`` OK, ``2'b01`` BUSY, ``2'b10`` ERROR
   * - 89:74
     - tag of the command
   * - 73:68
     - zero
   * - 67:64
     - lane mask
   * - 63:0
     - four entries, entry *i* in bits 16 *i* + 15 : 16 *i*

.. list-table:: Response contents
   :header-rows: 1

   * - case
     - status
     - lane mask
     - entries
   * - LOOKUP
     - OK
     - the lanes whose valid bit was set
     - entry *i* is lane *i*'s entry, zero for a lane that was not valid
   * - UPDATE accepted
     - OK
     - ``4'b0001``
     - entry 0 is the new entry: valid 1, the command's write tag, the slot
   * - UPDATE of a flushing zone
     - BUSY
     - 0
     - zero
   * - FLUSH accepted
     - OK
     - 0
     - zero
   * - FLUSH of a flushing zone, or with eight flushes open
     - BUSY
     - 0
     - zero
   * - FLUSH_DONE
     - OK, or ERROR if the bank refused the cleanup
     - 0
     - entry 0 is ``{7'b0, zone}``, the others zero
   * - unknown opcode or a non-zero reserved bit
     - ERROR
     - 0
     - zero

A LOOKUP with no valid lane is answered OK with an empty lane mask. A
response with BUSY or ERROR status changed no state.

Order of responses
~~~~~~~~~~~~~~~~~~

Responses to LOOKUP, UPDATE and FLUSH leave in command order. FLUSH_DONE
responses are placed between them. A FLUSH_DONE never leaves before the
accept response of its own FLUSH, and it may also wait for the response of
another FLUSH with the same zone and tag. Otherwise it goes ahead of every
command response that has not begun to be assembled, so it waits for at
most one command response, the one being assembled when it is ready.

The time from a completion to its FLUSH_DONE is set by the cleanups of its
bank, which run one zone at a time. A cleanup reads the zone's valid row and
then each table word that holds a staged sector, writes the word back as
zero and hands its slots to the free queue. Each word read waits at most 40
cycles in which it asks for the table port (the specification, section Bank
partition, Table port). It stops asking for up to 7 cycles after each drain
write that releases more than one slot, which happens at most 20 times in
one wait, because each such drain costs the cleanup two of its 40 cycles.
The word then takes its write cycle and up to 7 cycles to release its own
slots. A word therefore costs at most 189 cycles, and the cleanup of a full
zone at most 1,520 cycles, or 1,530 with its request from the merge.

With ``rsp_ready`` held high, a FLUSH_DONE is first sampled at most
1,530 (*k* + 1) + 4 *d* cycles after its completion is taken. Added to that
are the command responses that it and those *d* FLUSH_DONEs wait for (one
each, as above), and any wait for the accept response of its own FLUSH.
Here *k* is the number of cleanups of its bank that run before its own, and
*d* the number of FLUSH_DONEs that leave before it. *k* is at most 7 as
long as no completion of another flush in the same bank is taken after its
own, and *d* is at most 7 plus the number of completions taken after its
own. The bound holds while no other FLUSH with the same zone and
tag is sent. Without other traffic the figures are much lower:

.. list-table:: Completion to FLUSH_DONE, ``rsp_ready`` high, no other traffic
   :header-rows: 1

   * - case
     - cycles
   * - zone with no staged sector
     - 14
   * - zone with all 64 sectors staged
     - 78
   * - each cleanup of a full zone that runs before it in its bank
     - 72 more

Latency and rate
~~~~~~~~~~~~~~~~

Latency is counted from the rising edge at which a command is accepted to the
rising edge at which the command processor first samples its response with
``rsp_valid`` high. With ``rsp_ready`` held high and no other traffic:

.. list-table::
   :header-rows: 1

   * - case
     - latency in ``core_clk`` cycles
   * - LOOKUP whose lanes need at most *n* table words in any one bank (*n* = 1 to 4)
     - 4 + *n*
   * - UPDATE, bank with free slots and room in its in-flight table
     - 5
   * - FLUSH accepted
     - 5
   * - command that needs no bank: a LOOKUP with no valid lane, an error, a FLUSH with eight flushes open
     - 3

A bank serves one table word per cycle. Lanes of one LOOKUP in the same bank
and the same table word (the same zone and the same ``sector[5:3]``) are
served by one read. Lanes in one bank and different words are served one word
after another. With LOOKUPs whose four lanes fall in four banks, the block
answers one LOOKUP per cycle, four lookups per cycle overall. A bank accepts
one UPDATE every two cycles as long as its outstanding updates fit its
in-flight table (24 entries), at every number of free slots, a bank with
every sector staged included, and whatever the sequence of sectors, one
sector over and over among them. Rewrites that find no free slot at hand
are answered in place.

Copy descriptors
----------------

After a FLUSH has been accepted and every UPDATE accepted before it to that
zone has been applied, the block walks the zone's staged sectors in sector
order. Each run of consecutive staged sectors inside one table word (sectors
8 *w* to 8 *w* + 7) becomes one copy descriptor. A zone with no staged sector
gives one descriptor with count 0.

.. list-table:: Copy descriptor (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 127:119
     - zone
   * - 118:113
     - first sector of the run, 0 for count 0
   * - 112:109
     - count, 1 to 8 (0 for a zone with no staged sector)
   * - 108
     - last descriptor of this flush
   * - 107:104
     - zero
   * - 103:0
     - slots: slot *k* of the run in bits 13 *k* + 12 : 13 *k*, zero past the count

Descriptors of one flush leave in sector order, and the descriptors of
different flushes do not interleave. Flushes are walked in the order in
which they were accepted inside one bank. The order between flushes in
different banks is free.

Flush completions
-----------------

The flash write path returns one completion for each flush, after the
descriptor with the last flag has been taken and the data has been copied.

.. list-table:: Completion (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - zone
   * - 31:9
     - reserved, zero

A completion is taken when its zone has a flush whose last descriptor has
left on ``cpy_data`` and whose completion has not yet arrived. The block then
clears the zone's table entries and bitmaps, releases its slots and sends
FLUSH_DONE with the FLUSH's tag. Any other completion (an unknown zone, a
zone whose walk is still running, a second completion for one flush, or one
with a non-zero reserved bit) is counted as an error, captured in
``ERROR_INFO`` if that is empty, and dropped. Completions are always accepted
once the block is out of reset and initialised.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - LOOKUP after an UPDATE of the same sector
     - returns the UPDATE's entry, however soon it follows
   * - LOOKUP before an UPDATE of the same sector
     - returns the entry from before the UPDATE
   * - two UPDATEs of one sector
     - each gets its own slot, and the first slot is released, unless the second is answered in place (below). A LOOKUP after the second returns the second
   * - two UPDATEs of different sectors in one table word
     - both are kept, whatever the spacing
   * - UPDATE of a sector that is already staged, with free slots
     - a new slot is given and the old one is released once the new entry is written. When the bank has no free slot at hand, as happens with a few free slots left, because released slots take several cycles to come back, the UPDATE is instead answered in place: OK with the sector's present slot, which is the slot of its latest UPDATE even while that UPDATE is still waiting to be written, and the new write tag. That slot stays allocated
   * - UPDATE with no free slot in the bank
     - every sector of the bank is then staged. The UPDATE is answered OK with the sector's present slot and the new write tag, and that slot stays allocated
   * - UPDATE of a zone that is flushing
     - BUSY, no state change. A zone is flushing from its FLUSH, in command order, until its cleanup has finished, and a command is judged when its bank serves it, which can be long after its acceptance while responses are held back (the top sends a command to a bank only when that bank's return queue has room). An UPDATE or FLUSH of the zone whose response leaves after the zone's completion is taken may therefore be answered either way
   * - FLUSH of a zone that is flushing
     - BUSY, no state change, with the same window as for an UPDATE
   * - FLUSH with eight flushes open
     - BUSY, no state change
   * - UPDATE accepted before a FLUSH of its zone
     - applied before the walk reads the zone, so its slot appears in the descriptors
   * - LOOKUP of a zone that is flushing
     - returns the staged entries if its response leaves before the completion is taken. Otherwise it returns, for each word, the entry from before or after that word is cleared, either being allowed
   * - LOOKUP of a zone sent after its FLUSH_DONE
     - returns zero entries, except for sectors that an UPDATE answered OK after the FLUSH has staged again
   * - completion during the walk, duplicate or unknown
     - counted as an error and dropped
   * - AXI write and read waiting together
     - served in the order given in section Registers. A read served after a write returns the written value

Use of slots
~~~~~~~~~~~~

The block gives out slot numbers and does not see DRAM. The command processor
and the flash write path must keep these rules, on which the reuse of slots
depends:

* The command processor performs its DRAM accesses to one slot in the order of
  the responses that named the slot.
* The command processor sends a FLUSH only after every staged write to that
  zone has reached DRAM.
* The flash write path reads every slot of a flush before it returns the
  completion.
* The flash write path's copy engine is reset by ``core_rst_n`` together with
  this block, so that no copy or completion from before a core reset survives
  it.

Registers
---------

The AXI4-Lite slave decodes ``axil_awaddr[11:2]`` and ``axil_araddr[11:2]``.
Address bits 1:0 are ignored. Every register is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - offset
     - name
     - access
     - contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``32'h5A52_5741``
   * - ``0x004``
     - ``CONFIG``
     - RO
     - 7:0 in-flight table depth, 11:8 banks (4), 15:12 flush table entries (8)
   * - ``0x008``
     - ``CONTROL``
     - RW
     - 0: ``count_enable``, reset value 1. Event counters count only while it is 1
   * - ``0x00C``
     - ``CLEAR``
     - WO
     - writing 1 to bit 0 clears every event counter, to bit 1 clears ``ERROR_COUNT`` and ``ERROR_INFO``. Reads 0
   * - ``0x010``
     - ``STATUS``
     - RO
     - 0: ``ready``, every bank has cleared its memories since the last core reset. 7:4: open flushes, 0 to 8
   * - ``0x014``
     - ``ERROR_COUNT``
     - RO
     - ERROR responses plus dropped completions, saturating at ``32'hFFFF_FFFF``
   * - ``0x018``
     - ``ERROR_INFO``
     - RO
     - the first error since the last clear. 31: valid, 30: source (0 command, 1 completion), 27:24: opcode of the command, 0 for a completion, 15:0: tag of the command or ``{7'b0, zone}`` of the completion. A FLUSH_DONE with ERROR status is captured as a command error with the opcode and tag of its FLUSH
   * - ``0x020``
     - ``LOOKUP_COUNT``
     - RO
     - LOOKUP responses sent with status OK
   * - ``0x024``
     - ``UPDATE_COUNT``
     - RO
     - UPDATE responses sent with status OK
   * - ``0x028``
     - ``FLUSH_COUNT``
     - RO
     - FLUSH_DONE responses sent
   * - ``0x02C``
     - ``BUSY_COUNT``
     - RO
     - responses sent with status BUSY
   * - ``0x030``
     - ``COPY_COUNT``
     - RO
     - copy descriptors sent on ``cpy_data``
   * - ``0x034``
     - ``COMPLETION_COUNT``
     - RO
     - completions taken

Bits that the table does not name read 0. Event counters are 32 bits and
wrap.

The slave serves one transaction at a time. Address and data are registered
behind the pins, so ``axil_awready`` and ``axil_wready`` rise together, for
one cycle, once both write valids have been high at two successive rising
edges, and ``axil_arready`` rises in the same way once ``axil_arvalid`` has.
A write takes place at the rising edge at which ``axil_awvalid``,
``axil_awready``, ``axil_wvalid`` and ``axil_wready`` are all high, and is
answered on the B channel. A read takes place at the edge at which
``axil_arvalid`` and ``axil_arready`` are both high, and its data is taken
at that edge. Every write takes only bytes whose ``axil_wstrb`` bit is set.
A write to a read-only register is ignored and answered OKAY. A read or
write of an offset not in the table is answered SLVERR, and a read of it
returns 0.

Whenever the slave is free to start a transaction, a write goes ahead of a
read. When both write valids and a read's valid are first high at the same
rising edge, or when both wait while another transaction is open, the write
is therefore served first. Otherwise requests are served in the order in
which they are first presented, a write counting from the first edge at
which both of its valids are high.

Events and register accesses meet at fixed ``core_clk`` edges. A response or
a copy descriptor is counted at the first ``core_clk`` rising edge after its
transfer, and a completion, taken or dropped, at the second. ``CONTROL`` and
``CLEAR`` act in the core at the first ``core_clk`` rising edge after the
write's transfer, which comes before its B response can be taken. A clear
zeroes the registers that it names at that edge, together with any event
counted at the same edge, and a new ``count_enable`` decides for the events
counted from the next edge on. A read returns the registers as they stand
just before its transfer edge, so it sees a response or descriptor
transferred at least two ``core_clk`` edges earlier and a completion at
least three edges earlier.

Resets
------

Each clock domain has its own reset. Both pins are synchronized inside the
block, on assertion as well as on release, so every output changes only after
a rising edge of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - rule
   * - minimum length
     - ``core_rst_n`` low for at least 4 ``core_clk`` cycles, ``axi_rst_n`` low for at least 4 ``axi_clk`` cycles, with the clock running
   * - ports closed
     - ``cmd_ready`` and ``rsp_valid`` are low from at most the fourth ``core_clk`` rising edge after ``core_rst_n`` falls, and ``cpy_valid`` and ``fcmp_ready`` from at most the fifth, until the block has cleared its memories. ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are low from at most the fourth ``axi_clk`` rising edge after ``axi_rst_n`` falls. A write that is waiting when ``axi_rst_n`` rises, or a read waiting with no write, is accepted at most five ``axi_clk`` rising edges after the rise
   * - transfers near the reset
     - a transfer that takes place before its port closes is accepted. Its effect, and any response to it, may be lost to the reset. An AXI write or read that is withdrawn during an AXI reset, before its transfer, does nothing and gets no response
   * - after a core reset
     - the table, bitmaps, in-flight tables, flush table and queues are empty, every slot is free, event counters and error capture are zero. ``cmd_ready`` and ``fcmp_ready`` rise once every bank has cleared its memories, at most 280 ``core_clk`` cycles after ``core_rst_n`` rises. A command may be sent in the first cycle
   * - after an AXI reset
     - ``CONTROL`` is 1 and no AXI transaction is open. The core side keeps running, and its state, counters included, is unchanged
   * - core reset alone
     - the AXI slave keeps serving. ``STATUS.ready`` reads 0 until the clear is done, and counters read 0
   * - AXI reset alone
     - commands, flushes and completions go on. ``count_enable`` is taken as 1 while the AXI side is in reset
   * - both together
     - each domain behaves as above
