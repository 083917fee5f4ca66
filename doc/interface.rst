Arborg-PCL interface
====================

This document gives what you see at the ports and registers of ``arborg_top``
and of its hardened slice, ``arborg_slice``. It is written so that you can
build a testbench or a host driver from it alone. Numbers are decimal unless
written as hexadecimal (``0x``). Bit 0 is the least significant bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.35 GHz (740.7 ps). Headers, results, tables and statistics.
   * - ``clk_fab``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk_core``. AHB-Lite only.
   * - ``rst_core_n``
     - in
     - Core reset, active low. Asserts asynchronously and is released inside the
       block through a two-flop synchronizer. Change it away from rising edges of
       ``clk_core``.
   * - ``ahb_hresetn``
     - in
     - AHB-Lite HRESETn, active low, synchronous to ``clk_fab``. It must be
       released on a ``clk_fab`` edge, as AHB-Lite requires.

Each reset must stay low for at least four ``clk_fab`` periods (10 ns). A
shorter pulse on either reset can leave the request and acknowledge pair of
the clock crossing out of step and is not supported.

Reset of the core domain alone
  Every core-domain register returns to its reset value: the slices' pipelines,
  staging, wildcard and loader registers, the statistics pipelines, snapshot
  data, and the host registers in the core domain (window, jitter and threshold
  settings). The memories keep their contents, but every address-table word is
  cleared and every statistics record is zeroed during initialization (below),
  so no old entry or count is visible afterwards. Headers in flight are lost,
  and the result pins are low from the first rising edge of ``clk_core`` after
  ``rst_core_n`` falls. The fabric half of the bridge keeps working and answers
  every access with ERROR until the core domain is out of reset. An access whose
  address phase is sampled at one of the first three rising edges of ``clk_fab``
  after ``rst_core_n`` rises can still get ERROR, and then changes nothing.

Reset of the fabric domain alone
  Only the fabric half of the AHB bridge is reset. Tables, statistics and core
  registers keep their values, and header traffic goes on. An access that the
  core side has already taken is completed there, and its acknowledge is
  dropped. The first access after ``ahb_hresetn`` is released, in the very first
  ``clk_fab`` cycle, is taken.

Initialization after the core reset
  Count the rising edges of ``clk_core`` after ``rst_core_n`` rises, the first
  being edge 1. Headers sampled at edges 1 to 131 are dropped: they leave at the
  fixed latency with ``res{p}_valid`` low. The first header that is accepted is
  the one sampled at edge 132. In the same window the statistics engine zeroes
  all 128 records of every port, and each slice clears its 64 address-table
  words, one at each edge from edge 4 to edge 67. A slice's ``STATUS.busy`` and
  ``STATUS.init`` bits read 1 until then, and it takes commands sampled from edge
  68 on. The top's ``STATUS.ready`` bit reads 0, and a snapshot request is
  refused with ERROR, until the records are zeroed too.

Top ports
---------

``p`` is the port number, 0 (north slice) to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``hdr{p}_valid``
     - 1
     - in
     - A header is present in this cycle.
   * - ``hdr{p}_data``
     - 1024
     - in
     - The first 128 bytes of the frame. Byte 0 of the frame is bits 1023:1016,
       byte ``k`` is bits ``1023-8k`` down to ``1016-8k``.
   * - ``hdr{p}_meta``
     - 64
     - in
     - Bits 63:16 are the arrival time in ns. Bits 15:0 are the frame length in bytes.
   * - ``res{p}_valid``
     - 1
     - out
     - The result of an accepted header.
   * - ``res{p}_hit``
     - 1
     - out
     - At least one rule matches.
   * - ``res{p}_rule``
     - 7
     - out
     - The highest-priority matching rule. Rule 0 has the highest priority.
   * - ``res{p}_match``
     - 128
     - out
     - The match vector: bit ``r`` is set when rule ``r`` matches.
   * - ``ahb_*``
     - 
     - 
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready`` in; ``ahb_hrdata[31:0]``,
       ``ahb_hreadyout``, ``ahb_hresp`` out.
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - Scan shift enable and scan test mode. Hold both at 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - 80
     - in, out
     - Scan chains: bits 16p+15:16p belong to slice ``p``, bits 79:64 to the top's
       own chains (bit 79 is the ``clk_fab`` chain). In functional mode ``scan_out``
       shows the last flop of each chain and carries no function, so leave it
       unconnected or ignore it. In the RTL, before chains are stitched, it is 0.

Header timing
  A header is sampled at a rising edge of ``clk_core`` with ``hdr{p}_valid`` high.
  A port takes one header in every cycle. There is no backpressure.

Result timing
  The result of a header sampled at edge ``n`` is driven on the result pins from
  just after edge ``n+14`` until just after edge ``n+15``: the latency is exactly
  14 cycles for every header, valid or not. When ``res{p}_valid`` is 0, the hit,
  rule and match outputs are 0. When ``res{p}_hit`` is 0, ``res{p}_rule`` is 0.

Slice ports
-----------

The slice is the hardened block ``arborg_slice``, placed once per port.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``
     - 1
     - in
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, from a register in the top.
   * - ``hdr_valid``, ``hdr_data``, ``hdr_meta``
     - 1, 1024, 64
     - in
     - As ``hdr{p}_*`` at the top.
   * - ``res_valid``, ``res_hit``, ``res_rule``, ``res_match``
     - 1, 1, 7, 128
     - out
     - As ``res{p}_*`` at the top, 12 cycles after the header.
   * - ``res_meta``
     - 64
     - out
     - The header's metadata, beside its result. 0 when ``res_valid`` is 0.
   * - ``cfg_valid``
     - 1
     - in
     - An access to a slice register in this cycle.
   * - ``cfg_write``
     - 1
     - in
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - 8
     - in
     - Byte address of the register. Bits 1:0 are ignored.
   * - ``cfg_wdata``
     - 32
     - in
     - Write data.
   * - ``cfg_rdata``
     - 32
     - out
     - Read data of the last access, registered at the edge that sampled it and
       held until the next access. 0 after a write or an access that gives
       ``cfg_error``.
   * - ``cfg_error``
     - 1
     - out
     - The last access addressed no register. Registered with ``cfg_rdata``.
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 
     - 
     - Scan, as at the top.

After the edge at which the slice first samples ``rst_n`` high, it drops the
headers of the next 128 edges, that edge included, and clears its address
tables. The top's reset register makes that edge 4 of the count above.

Classification
--------------

Header parsing
~~~~~~~~~~~~~~

The parser reads the header window and the frame length. The available bytes
are the smaller of 128 and the frame length. A header is present only when its
fixed part lies within the available bytes and every header before it is
present. Every field of a header that is not present is absent, and an absent
field reads as zero in a key.

.. list-table::
   :header-rows: 1

   * - Header
     - Present when
     - Fixed part
   * - Outer Ethernet
     - always parsed from byte 0
     - 14 bytes, plus 4 for each VLAN tag
   * - Outer VLAN tags
     - the type field holds 0x8100 or 0x88A8; at most two tags are taken
     - 4 bytes each
   * - Outer IPv4
     - the type field after the tags is 0x0800, the version is 4 and IHL is 5 or more
     - 20 bytes
   * - Outer IPv6
     - the type field after the tags is 0x86DD and the version is 6
     - 40 bytes
   * - Outer UDP
     - outer IP is present, the protocol (IPv4) or next header (IPv6) is 17, and
       for IPv4 the fragment offset is 0
     - 8 bytes, at the IP header's start plus 4 x IHL (IPv4) or 40 (IPv6)
   * - VXLAN
     - outer UDP destination port is 4789 and the I flag (bit 3 of the first byte) is set
     - 8 bytes after the UDP header
   * - Inner Ethernet
     - VXLAN is present
     - 14 bytes after VXLAN, plus 4 for one VLAN tag
   * - Inner IPv4, IPv6
     - as the outer ones, after the inner Ethernet header
     - 20 or 40 bytes
   * - Inner TCP
     - inner IP is present, protocol or next header 6, fragment offset 0 (IPv4)
     - 20 bytes
   * - Inner UDP
     - as TCP with 17
     - 8 bytes

A type field that still holds a VLAN type after two outer tags (or after one
inner tag) is not IP, so the IP header behind it is absent. IPv6 extension
headers are not followed: the next header field is taken as the protocol. IPv4
options are skipped by IHL. An IPv4 address is placed in bits 31:0 of its
128-bit key field, with bits 127:32 zero and the version bit 0. An IPv6 address
takes the whole field, and the version bit is 1. DSCP is bits 7:2 of the IPv4
type-of-service byte or of the IPv6 traffic class. TCP flags are byte 13 of the
TCP header.

Condition keys
~~~~~~~~~~~~~~

A slice built with ``NUM_CONDITIONS = N`` has conditions 0 to N-1 (planned 8).
Each key is the concatenation below, first field in the most significant bits.
A presence bit is 1 when the header that carries its fields is present.

.. list-table::
   :header-rows: 1

   * - Condition
     - Key, most significant field first
     - Bits
   * - 0
     - outer Ethernet present, destination MAC 48, source MAC 48
     - 97
   * - 1
     - outer Ethernet present, tag count 2, first tag's VLAN ID 12, second tag's VLAN ID 12
     - 27
   * - 2
     - outer IP present, version bit, source IP 128, destination IP 128
     - 258
   * - 3
     - outer IP present, outer protocol 8, outer UDP present, UDP destination port 16,
       VXLAN present, VNI 24
     - 51
   * - 4
     - inner Ethernet present, destination MAC 48, source MAC 48, inner tag present,
       inner VLAN ID 12
     - 110
   * - 5
     - inner IP present, version bit, inner source IP 128
     - 130
   * - 6
     - inner IP present, version bit, inner destination IP 128
     - 130
   * - 7
     - inner IP present, inner protocol 8, inner TCP or UDP present, destination port 16
     - 26
   * - 8
     - inner IP present, inner protocol 8, inner TCP or UDP present, source port 16
     - 26
   * - 9
     - outer IP present, outer DSCP 6, inner IP present, inner DSCP 6, inner TCP
       present, TCP flags 8
     - 23

VLAN IDs are the low 12 bits of the tag control field. A tag that is absent
gives ID 0, and the tag count or tag-present bit tells it apart from ID 0.
When the outer Ethernet header is not present, every key is all zeros.

Hash
~~~~

Each key is hashed to 22 bits by a fixed XOR matrix. Column ``i`` of the
matrix, which key bit ``i`` selects, is ``c(i)``: ``c(0) = 0x16C3C5``, and
``c(i+1)`` is ``c(i)`` shifted left by one within 22 bits, XORed with
``0x3197EF`` when bit 21 of ``c(i)`` was set. The hash is the XOR of the
columns of all key bits that are 1. An all-zero key hashes to 0. For example
``c(1) = 0x2D878A``, ``c(2) = 0x2A98FB``, ``c(21) = 0x1F5A27`` and
``c(22) = 0x3EB44E``.

The constants spread every run of 12 adjacent key bits over all 256 search
keys, so keys that differ only in a low-order field (a VNI, a port, the host
part of an address) fill the buckets evenly. A matrix whose first columns were
unit vectors would send such keys to one bucket.

The search key is hash bits 21:14 and the reference tag is hash bits 13:0.

Lookup
~~~~~~

Each condition has three tables.

.. list-table::
   :header-rows: 1

   * - Table
     - Memory
     - Word
   * - Address table
     - ``fakeram7_64x28``, 64 words
     - Four 7-bit entries. Word ``k[7:2]``, entry ``k[1:0]`` belongs to search key
       ``k``. Entry ``e`` is bits ``7e+6:7e``: bit 6 valid, bits 5:0 candidate address.
   * - Vector table
     - ``fakeram7_64x256``, 64 words
     - Way 0 rule vector in bits 127:0, way 1 in bits 255:128.
   * - Tag table
     - ``fakeram7_64x28``, 64 words
     - Way 0 tag in bits 13:0, way 1 tag in bits 27:14.

The condition's vector is chosen as follows. If the entry is valid and way 0's
tag equals the reference tag, way 0's vector is taken. Otherwise, if the entry
is valid and way 1's tag equals the reference tag, way 1's vector is taken.
Otherwise the condition's 128-bit wildcard register is taken.

The match vector is the AND of the vectors of all conditions. ``hit`` is 1 when
any bit is set, and ``rule`` is the index of the lowest set bit.

Loading rules
  The tag word has no valid bit, so the host's rule compiler must keep these rules,
  which the hardware does not check:

  * A word that holds one key repeats it, tag and vector, in both ways.
  * The two tags of a word that holds two keys differ, also when the word is
    shared by two search keys.
  * A second key is added in way 1, by writing the vector word (way 0
    unchanged) before the tag word.
  * To remove the key in way 1, write the tag word with way 0's tag in both
    ways, then the vector word. To remove the key in way 0, load the other key
    alone into a free word, then rewrite the address entries that point to the
    old word.
  * A vector word and its tag word are written before the address-table entry
    that points to them.
  * A bucket holds at most two keys, and two keys that share both search key and
    tag cannot be told apart.

  Note that every absent key, and every all-zero key, lands on search key 0 with tag 0.

Slice registers
---------------

The slice's registers are reached through ``cfg_*``, and from the host at
``0x000 + 0x100 x p`` (see the host map). An address that is not listed gives
``cfg_error`` (ERROR on AHB). A write to a read-only register gives no
``cfg_error`` (OKAY on AHB) and is ignored. Bits that a register does not list
read 0, and writing them has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 to 0x1C
     - ``DATA0`` to ``DATA7``
     - RW
     - 0
     - Staging data, 256 bits. ``DATA0`` holds bits 31:0 of the table word.
       A read-back command overwrites it with the word read, zero above the
       word's width.
   * - 0x20
     - ``CMD``
     - RW
     - 0
     - Writing with bit 31 set starts a command. Bit 30: 1 reads the word into
       ``DATA``, 0 writes ``DATA`` to it. Bits 19:16: condition. Bits 9:8: table
       (0 address, 1 vector, 2 tag, 3 none). Bits 5:0: word address. A taken
       command with table 3 does nothing and completes at once. A read returns
       bits 30, 19:16, 9:8 and 5:0 of the last write that was not refused. A
       write without bit 31 starts nothing, but is kept for that read.
   * - 0x24
     - ``STATUS``
     - RO
     - 
     - Bit 0 ``busy``: a command or the initialization is in progress.
       Bit 1 ``init``: the address tables are being cleared after reset.
       Bit 2 ``refused``: a write to ``CMD`` came while busy, or started a
       command naming a condition that the slice does not have, and was dropped.
       It clears when a command is taken.
   * - 0x28
     - ``PARAM``
     - RO
     - 
     - Bits 3:0: ``NUM_CONDITIONS``. Bits 31:16: 0x5043.
   * - 0x40 + 0x10 c + 4 w
     - ``WILD[c][w]``
     - RW
     - 0
     - Wildcard vector of condition ``c``, bits ``32w+31:32w``, ``c`` from 0 to
       ``NUM_CONDITIONS - 1`` and ``w`` from 0 to 3.

Only the bits of a table word's width are written. A table write or read-back
waits for the first cycle in which no valid header reads that memory, and is
done within a few cycles under any traffic that leaves such slots. The
configuration port itself never waits. Poll ``STATUS.busy`` before you read
``DATA`` after a read-back or start the next command.

Ordering
  A table write takes effect between two headers: a header that reads the word
  before the write sees the old word and one after sees the new. Which header is
  the first to see it is free. A wildcard write likewise takes effect between two
  headers, and every header sampled after the write (at the top, after its OKAY)
  sees it. A write to ``DATA`` while a command is busy changes what a pending
  write command stores, so do not write ``DATA`` until ``busy`` clears.

Statistics
----------

The top keeps, for each port and rule, a 448-bit record in seven 64-bit words
(memory word ``k`` in regfile ``k``, at the rule's address). Every result with
``valid`` and ``hit`` updates the record of its ``rule``. Let ``t`` be the
header's arrival time (``meta[63:16]``) and ``L`` its length (``meta[15:0]``).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Cleared by a snapshot with clear
   * - 0
     - 61:0
     - Packet count
     - yes
   * - 0
     - 63:62
     - Packets seen, saturating at 3
     - no
   * - 1
     - 55:0
     - Byte count
     - yes
   * - 1, 2
     - 1[63:56] and 2[23:0]
     - Microburst count, bits 7:0 in word 1
     - yes
   * - 2
     - 63:24
     - Windowed byte count
     - no
   * - 3
     - 39:0
     - Window index
     - no
   * - 3, 4
     - 3[63:40] and 4[23:0]
     - Last arrival time, bits 23:0 in word 3
     - no
   * - 4
     - 63:24
     - Previous inter-arrival gap
     - no
   * - 5, 6
     - 16 bits each
     - Jitter bins 0 to 3 in word 5 and 4 to 7 in word 6, bin ``b`` in bits
       ``16(b mod 4)+15:16(b mod 4)``
     - yes

One update, with the old field values of the record:

#. ``gap = (t - last) mod 2^48``, saturated to ``2^40 - 1``. ``last`` becomes ``t``.
#. ``index = (t >> WINDOW.shift) mod 2^40``. The window changed when ``index``
   differs from the stored window index, which then becomes ``index``.
#. ``base`` is 0 if the window changed, else the windowed byte count. The
   windowed byte count becomes ``(base + L) mod 2^40``. The microburst count
   increases by one (mod 2^32) when ``base < THRESHOLD`` and ``base + L >= THRESHOLD``,
   with the sum taken before the wrap.
#. The packet count increases by one (mod 2^62) and the byte count by ``L`` (mod 2^56).
#. When the packets seen, before this update, are 2 or more (this is the rule's
   third packet or later), the jitter ``j = |gap - previous gap|`` is binned:
   ``v = j >> JITTER.shift``; bin 0 if ``v`` is 0, else bin ``min(7, floor(log2 v) + 1)``.
   That bin increases by one and saturates at 65,535.
#. The previous gap becomes ``gap``. The packets seen increase by one and
   saturate at 3.

Back-to-back hits on one rule, and any mix of rules, all count: each update sees
every earlier one. Updates do not change the result latency.

A write to ``WINDOW``, ``JITTER``, ``THRESHOLD_LO`` or ``THRESHOLD_HI`` applies
to every update from one cycle within its transfer on. Which update is the first
to use it is free.

Snapshots
~~~~~~~~~

You read a record through a snapshot. Write the rule, and the clear bit if you
want it, to the port's ``SNAP_REQ``. The port's busy bit is set. The engine
takes the request before the write's OKAY and reads the record in the next cycle
without a hit on that port, as an update that adds nothing, and copies the
record to the port's 14 ``SNAP_DATA`` words in one cycle; the busy bit then
clears. The snapshot holds every update of a header
whose result reached the engine before the snapshot's own slot, and none after.
With clear, the fields marked in the table above are written back as zero in the
same update, so the next snapshot returns the counts since this one. The
packets seen, window and arrival fields are kept, so jitter and microburst
detection go on across a clear.

A request written while that port's busy bit is set, or while ``STATUS.ready``
is 0, is refused with ERROR and changes nothing. While busy, ``SNAP_DATA`` still
holds the previous snapshot. Poll the busy bit in ``SNAP_REQ`` or ``STATUS``
before you read ``SNAP_DATA``.

``SNAP_DATA[2k]`` is word ``k`` bits 31:0, and ``SNAP_DATA[2k+1]`` is bits 63:32.

Host map
--------

The host reaches every register through AHB-Lite. The block decodes
``ahb_haddr[11:0]``. Only 32-bit transfers on word addresses are supported.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 + 0x100 p
     - slice ``p``
     - 
     - 
     - The slice's registers, at the offsets in the slice table.
   * - 0x400
     - ``ID``
     - RO
     - 0x41500100
     - Block identity and version.
   * - 0x404
     - ``STATUS``
     - RO
     - 
     - Bit 0 ``ready``: initialization is done. Bits 7:4: snapshot busy, bit 4+p for port p.
   * - 0x408
     - ``WINDOW``
     - RW
     - 10
     - Bits 5:0: window shift. A window is 2^shift ns.
   * - 0x40C
     - ``JITTER``
     - RW
     - 0
     - Bits 5:0: jitter shift.
   * - 0x410
     - ``THRESHOLD_LO``
     - RW
     - 0
     - Microburst threshold, bits 31:0.
   * - 0x414
     - ``THRESHOLD_HI``
     - RW
     - 0
     - Bits 7:0: microburst threshold, bits 39:32.
   * - 0x800 + 0x40 p
     - ``SNAP_REQ``
     - RW
     - 0
     - Write: bits 6:0 rule, bit 8 clear. Read: the last request taken, with the
       port's busy bit in bit 31.
   * - 0x808 + 0x40 p + 4 k
     - ``SNAP_DATA[k]``
     - RO
     - 0
     - Snapshot word ``k``, 0 to 13.

A write to a read-only register gets OKAY and is ignored. Bits that a register
does not list read 0, and writing them has no effect.

Responses
  IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer is answered
  with wait states (``ahb_hreadyout`` low) while it crosses to the core domain,
  then OKAY, or ERROR in the two-cycle form of AHB-Lite. Do not rely on the
  number of wait states. These transfers get ERROR and change nothing:

  * any transfer during a core reset or just after it (see Reset of the core
    domain alone),
  * ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` not 0,
  * an address that no register occupies, including unlisted slice offsets,
  * a refused snapshot request (above).

  ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is served as single
  transfers. If the core domain enters reset while a transfer waits, the transfer
  ends with ERROR, and a write may or may not have taken effect.

Memories
--------

The macros are the kit's abstract memories. Their behaviour, as this design
uses it and as its models give it:

.. list-table::
   :header-rows: 1

   * - Macro
     - Ports
     - Behaviour
   * - ``fakeram7_64x256``, ``fakeram7_64x28``
     - one read or write port: ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
       ``wd_in``, ``rd_out``
     - At an edge with ``ce_in`` 1 and ``we_in`` 0, ``rd_out`` takes the word.
       With ``ce_in`` and ``we_in`` 1 the whole word is written and ``rd_out``
       holds. With ``ce_in`` 0 nothing changes.
   * - ``fakeregfile_128x64``
     - one read port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and one
       write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``)
     - A read takes the word at the edge. A read at the edge of a write to the
       same word returns the old word. ``wmask_in`` bit 1 writes that bit. With
       ``ren_in`` 0, ``rdata_out`` holds.
