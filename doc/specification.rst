Arborg-PCL specification
========================

Arborg-PCL classifies VXLAN traffic from four 800GbE tap ports and keeps
statistics for every rule. Each port has its own classification slice. A slice
takes one 1,024-bit header window and 64 bits of metadata in every core cycle,
parses the outer and inner headers, looks up its condition keys with a two-step
hash search, ANDs the conditions' 128-bit rule vectors and sends the match
vector and the highest-priority rule east. The top counts packets, bytes,
microbursts, windowed bytes, arrival times and jitter for every port and rule,
and gives a host access through AHB-Lite. The process is ASAP7 and every memory
is one of the kit's abstract macros.

The ports, registers, key layouts, hash, table formats, record packing and the
host's view of every operation are given in the *Arborg-PCL interface*
document. This document gives the structure, the timing and the physical plan.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``slice`` (module ``arborg_slice``, hardened once, placed four times), ``top`` (``arborg_top``)
   * - Clocks
     - ``clk_core`` 1.35 GHz (740.7 ps), ``clk_fab`` 400 MHz (2.5 ns), asynchronous to each other
   * - Modes
     - ``func``; ``shift`` (``scan_mode`` 1, ``scan_en`` 1, both clocks 10 ns);
       ``capture`` (``scan_mode`` 1, ``scan_en`` 0, both clocks 10 ns)
   * - Resets
     - ``rst_core_n`` and ``ahb_hresetn`` at the top, ``rst_n`` at the slice
   * - Corners
     - SS (0.63 V, 100 C) for setup, SS and FF for hold, TT for power
   * - Size parameter
     - ``NUM_CONDITIONS``, planned 8, accepted 3 to 10

Slice
-----

Pipeline
~~~~~~~~

The slice is one pipeline of fixed depth. Every header passes every stage,
valid or not, so the latency never depends on the header. An edge number is the
clock edge at which a stage's register, or a memory's own input register, is
loaded, counted from the edge that loads the input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 0
     - Input register at the west edge, with no logic ahead of it
     - extractor
   * - 1 to 5
     - Outer Ethernet and VLAN tags, outer IP, UDP and VXLAN, inner Ethernet and
       VLAN, inner IP, inner TCP or UDP. Each stage realigns the rest of the window.
     - extractor
   * - 6
     - Keys hashed to 22 bits each
     - extractor
   * - 7, 8
     - Address table samples the search key at 7; entry select registered with the tag at 8
     - lookup
   * - 9, 10
     - Vector and tag memories sample the candidate address at 9; tag compares
       and way or wildcard select registered at 10
     - lookup
   * - 11
     - AND of the condition vectors
     - resolver
   * - 12
     - Priority encoder and the output registers at the east edge
     - resolver

Table loading
~~~~~~~~~~~~~

The table loader takes commands from the configuration port, which the top's
host bridge drives. A command writes or reads one word of one memory. It is
carried out in the first slot in which no valid header reads that memory, since
every table memory has a single port. The configuration port never waits on
traffic, and the host polls a busy bit. The loading rules that the host's rule
compiler must keep (one-key words repeat their key in both ways, the two tags
of a word differ, a second key goes into way 1 with its vector written before
its tag, and both before the address-table entry) are listed in the interface
document. They give the tag
word the meaning of a valid bit, which it lacks.

After its reset the slice clears every address-table word in 64 cycles, while
it drops headers for 128 cycles. No entry is then valid and every wildcard
register is zero, so nothing matches until tables are loaded.

Key set
~~~~~~~

Ten conditions are defined, and a slice built with ``NUM_CONDITIONS = N`` has
the first N. Fields that change from flow to flow within one rule, such as the
outer UDP source port and TTL, are kept out of the first eight keys, because a
condition holds at most 128 values. Each key carries a presence bit for every
header that can be missing while the key's other headers are present, so an
absent field that reads as zero can't be confused with a field that holds zero.

Top
---

Statistics engine
~~~~~~~~~~~~~~~~~

Each port has seven ``fakeregfile_128x64`` (1R1W) memories, one 448-bit record
per rule across the seven words at the rule's address. The words fall into
groups that are read, updated and written back independently.

.. list-table::
   :header-rows: 1

   * - Group
     - Words
     - Read at
     - Contents
   * - Arrival
     - 3, 4
     - edge A
     - window index, last arrival, previous gap
   * - Counts
     - 0, 1, 2
     - edge A+2
     - packet count and packets seen, byte count, microburst count, windowed byte count
   * - Bins
     - 5, 6
     - edge A+2
     - eight 16-bit jitter bins

Every group is read at one edge, selected and computed at the next, and
written back at the one after. A read at the edge of a write returns the old
word, so each group bypasses from the two younger updates in flight, the
youngest first (bypass depth 2). The bypass select and the 56-bit byte add sit
in one cycle, so back-to-back hits on one rule all count. The gap is computed
in the arrival group's cycle from the bypassed last arrival, and the absolute
jitter in the next cycle, with no loop back. The bin is found from the
registered jitter in the bin group's own cycle, beside the bypass select, and
picks the one bin that takes the 16-bit saturating increment. The window
change found in the arrival group travels with the update to the count group.

A snapshot request is carried out as an update that adds nothing, in the first
cycle without a hit on that port, and copies the whole record to the snapshot
words in one cycle. With the clear bit, the packet, byte and microburst counts
and the bins are written back as zero in the same update. The packets-seen
field, the windowed byte count, the window index, the last arrival and the
previous gap are kept, so jitter binning from a rule's third packet and
microburst detection go on across a clear. A busy bit for each port tells the
host when the snapshot is complete.

After ``rst_core_n`` releases, each engine zeroes its 128 records through the
write ports, and the host's ``STATUS.ready`` bit reads 0 until that is done.

Host port and clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``clk_fab``. ``ahb_hresetn`` is released on a
``clk_fab`` edge, so the bridge's fabric half uses it directly as a synchronous
reset, and an access in the first cycle after its release is taken. Each access
to the core domain crosses through a request and acknowledge toggle pair with
held address and data, behind two-flop synchronizers. Each domain's reset is
synchronized into the other side and clears that side's half of the handshake,
so a reset of one domain alone never produces a spurious request or
acknowledge. Both resets must stay low for at least four ``clk_fab`` periods
(10 ns), so that each side sees the other's reset before it ends.

Result path
~~~~~~~~~~~

Each slice's outputs are registered in the statistics strip at the slice's
east edge (edge 13), where the statistics engine takes valid, hit, rule and
metadata. The 137 result bits are registered again near the top's east edge
(edge 14) and drive the pins. The latency from header pins to result pins is 14
cycles against the limit of 16, and the two spare edges are the reserve for
timing fixes in the RTL.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Core period
     - 740.7 ps
     - 1.35 GHz
   * - Logic and wire in a core stage
     - about 650 ps
     - period less 25 ps setup uncertainty, 5% derate, register clock-to-output and setup
   * - After a memory read
     - about 400 ps
     - memory clock-to-data about 240 ps with its 10% derate (typical-only view)
   * - Header input
     - 45% in, so 407 ps remain
     - only the port buffer and the wire lie ahead of the slice's input register
   * - Result output
     - 40% out, so 444 ps remain
     - from the edge-14 register near the east edge to the pin
   * - AHB-Lite
     - 40% in and out of 2.5 ns
     - the bridge registers every input before use
   * - Clock insertion and skew
     - at most 650 ps and 120 ps, top pin to any flop
     - both levels together
   * - Memory hold
     - 50 ps
     - memory clock pins hang on an early branch, so the registers that read them gain the same amount
   * - Latency
     - 14 of 16 edges
     - 13 slice and strip registers plus the output register

Port budgets count from the mean clock arrival at the port registers, as the
sign-off command measures them. A neighbour that drives the header pins or
takes the result pins must therefore be timed against the same arrival, which
the hand-off publishes for each corner (see Integration). The slice's own port
budgets are derived from the top's: the header path in the top holds one port
buffer and about 10 um of wire, and the result path one wire to the strip
register. For hold, the slice takes its header inputs as changing 20 ps before
its own mean clock arrival. The top launches headers at the mean arrival of its
own registers, and the slices' registers can be clocked up to about 20 ps later
than those, by the trunk's on-chip variation and the 12 ps step of the
balancing buffers. The hold delay for the 4,352 header bits is then placed
inside each slice, where there is room, and not in the top's narrow port
column.

Physical plan
-------------

Slice
~~~~~

The first estimate takes 60,000 cells at about 0.13 um\ :sup:`2` (7,800
um\ :sup:`2`) and 13,853 um\ :sup:`2` of memories (eight 64x256 at 1,556
um\ :sup:`2`, sixteen 64x28 at 87.8 um\ :sup:`2`). At a starting utilization of
56% the core is 38,670 um\ :sup:`2`, so about 161 um east-west by 242 um
north-south at the aspect of 1:1.5. The outline is recomputed from the first
synthesis (see runs).

.. list-table::
   :header-rows: 1

   * - Zone, west to east
     - Width
     - Contents
   * - Extractor
     - about 44 um
     - input registers along the west edge, parser stages, keys and hash; the
       address tables in a short column at its east side, pins facing west
   * - Memory column L
     - 33.25 um
     - lookups 0 to 3, each a 64x256 with its tag 64x28, orientation MY (pins east)
   * - Channel
     - 40 um
     - tag compare, way select, vector registers, the AND tree, write-data bus
   * - Memory column R
     - 33.25 um
     - lookups 4 to 7, orientation R0 (pins west)
   * - Resolver
     - 10 um
     - priority encoder, output registers along the east edge

A memory column stacks four pairs, 4 x (46.8 + 6.0) = 211 um, inside the 242 um
height. At 9 or 10 conditions five pairs would take 264 um, so the tag
memories then move to the address-table column. The channel was first planned
at about 30 um with a 20 um resolver zone; a trial global route at 30 um left
25,235 overfull gcell edges at the memories' pin edges, and 7,405 at 40 um, so
the channel takes 10 um from the resolver zone (run record on the channel
width). Macros keep R0, MY, MX or R180,
because their M4 pins and rails run east-west. Only hashes, address-table
entries and tags (about 30 bits a condition) cross column L, and only the
128-bit AND result crosses column R. The channel's pin density, about 2,600
macro pins on each side, is the slice's main routing risk.

Pins: headers (1,089) on the west edge, results (201) and ``clk_core`` at the
middle of the east edge with ``rst_n``, configuration on the north edge, scan
on the south edge. The slice routes on M1 to M6. Its grid has M1 followpin
rails and M5 and M6 straps, and its M6 straps are its supply pins. The macros'
M4 rails are joined by M5 straps over them.

Top
~~~

The four slices stack in a column along the west edge, slice 0 to the north,
with 10 um channels (the limit is 12 um), and a channel of the same width above
slice 0 and below slice 3 for the east-west wiring at the column's ends. A column of rows about 4 um wide lies
between the die's west edge and the slices and holds the 4,356 header port
buffers, because every top port needs a buffer of its own. The statistics
strip lies to the east, each port's part in line with its slice: the statistics
logic with the edge-13 registers, a column of the port's seven regfiles (pins
facing west), and the output registers with a low-density corridor about 15 um
wide along the east edge. The configuration port has a register stage beside
each slice. Between the host registers and those stages, the bus and the read
data each have two core cycles: the host registers raise ``cfg_valid`` a cycle
after they set the bus, and take a stage's read data a cycle after the stage
has registered it, so a slice access takes four edges more than a top register
access. The constraints time those paths over two cycles, and the host
registers check in simulation that each value is steady in the cycle before it
is taken. The AHB bridge and the host registers were planned at the north
end of the strip, but their snapshot and configuration paths reach all four
ports in one cycle, so they are left to the placer, which puts them near the
middle of the strip, until those paths have a register near each port. The top routes over the slices only on M7, so
east-west top wiring uses the channels. The top adds M7 straps over the whole
die, which land on the slices' M6 pins.

Designed in for the ECO: the slice registers headers with no logic ahead of the
first flop, and the top has only its port buffer on the header path, so a 55%
input budget costs little. Each port's output registers are placed between its
base pins and the pins that the ECO moves to the southern half of the east
edge, so neither wire exceeds about 250 um. The corridor along the east edge
keeps room for the ECO's repeaters.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters the top's east edge near the middle. A placed trunk of
buffers on M7 runs north and south through the strip, with one tap to each
slice's clock pin and one to each port's statistics logic, and the top's leaves
are delayed to match the slices' internal insertion delay. ``clk_fab`` serves
only the bridge.

Every flop uses a synchronous reset, since ASAP7's scan flops have no
asynchronous reset. Only the reset synchronizers see the raw resets. The top
sends each slice a registered ``rst_n``.

Scan flops are swapped in after the floorplan and stitched by placement after
global placement. A slice has 16 chains and the top 16 of its own, one of them
for the ``clk_fab`` flops, so no chain crosses a clock domain. Every chain has
its own pins on the south edge.

Power
~~~~~

The 3% static drop is shared as 1.5% for a slice, from its M6 pins down, and
1.5% for the top, from its M7 feed points to its own cells and to the slices'
pins. The top's feed points lie on its M7 straps every 40 um in y, where the
chip's M8 straps cross. The M7 straps are 0.544 um wide, the widest M7 that the
kit allows, and 2.7 um apart, so that each slice draws its current through many
of them. Over the slices' west part, where the extractor and the column of
address and tag tables draw the most current per area, a second set of M7 straps,
0.416 um wide, lies between those of the first: with the first set alone, the top's
share of the drop at those memories was 1.9% and 2.1%, most of it in the M7
straps between the feed points. Memory power is taken as 4 mW for each 64x256, 1 mW for
each 64x28 and 2.5 mW for each 128x64, which is 60 mW in a slice of ten
conditions (48 mW at the planned eight) and 70 mW in the top. The sign-off
command adds these figures, given to it as ``power.macro_mw``, to the power that
each memory's Liberty gives at the workload (3.76 mW for a 64x256 or a 64x28,
7.39 mW for a 128x64), so its drop checks, and the flat drop check that takes its
instance powers, carry 7.76, 4.76 and 9.89 mW a memory; that difference from
the requirements stands as an open item. The top's drop analysis must carry each slice's whole power
(memories, cells and clock), since the slices' current flows through the top's
M7 straps; the sign-off command takes a hardened block's power from its own
run.

In the slice, the M5 straps are 2.7 um apart, half the M6 pitch, because a row
that ends at a macro halo is fed from one side only and its last cells were
5.4 um from a strap. Over the 64x28 memories they are 1.35 um apart, because
only one or two M6 straps of each net cross a 6 um memory, and the vias at those
crossings carry all of its current. With the wider pitch the slice dropped
1.65% on VSS, and with both changes 0.79% on VDD and 1.04% on VSS.

Size
----

The plan's first estimate was about 60,000 cells in a slice and 30,000 in the
top plus about 4,900 port buffers, 270,000 in all, with eight conditions. The
first synthesis of the slice at the slow corner gave far fewer:

.. list-table::
   :header-rows: 1

   * - ``NUM_CONDITIONS``
     - Cells
     - Registers
     - Area with memories
     - Memories
   * - 8
     - 27,172
     - 7,708
     - 17,250 um\ :sup:`2`
     - 24
   * - 10
     - 30,384
     - 8,474
     - 21,021 um\ :sup:`2`
     - 30
   * - Plan
     - 60,000
     - 11,000
     - 21,650 um\ :sup:`2`
     - 24

``NUM_CONDITIONS`` is set to 10, the value within 3 to 10 that comes nearest the
planned size: its cell count is nearest, and its area with memories is within
3% of the plan's. Even so the slice has about half the planned cells, because
the extractor's realignment and the hashes map to fewer cells than the plan
assumed, so the planned size is corrected to about 30,000 cells and 30
memories a slice, and 148 memories in all. The function is neither padded nor
cut to reach a size. The sign-off size check keeps the locked counts of 80,000
and 40,000, whose ceilings lie far above these figures.

At 10 conditions a memory column would stack five vector and five tag
memories, 264 um, so the tag memories move to the address-table column at the
extractor's east side, which then holds 20 of the small memories. Each memory
column holds five vector memories (column L lookups 0 to 4, column R lookups 5
to 9), 234 um in a core about 238 um tall, so they are stacked with gaps of
about 1 um; their pins all lie on one side, so nothing is routed between them.

Integration
-----------

* Both resets must stay low for at least 10 ns.
* Port budgets are referenced to the mean clock arrival at this block's port
  registers. The packet buffer must launch headers and capture results against
  that arrival, and chip-level timing must check it. The flow writes the
  arrival of each clock at the slow and the fast corner of the routed layout
  to ``build/flow/top/clock_arrival.txt`` (``build/flow/slice/`` for the
  slice), beside the folder ``handoff/`` that holds the level's hand-off LEF
  and a Liberty view for each corner.
* Drive ``scan_mode`` and ``scan_en`` low in functional use.

RTL freeze
----------

RTL freeze was declared at commit 8c5502a. Commit a7539c8, the last commit that
changes ``rtl/``, is the RTL of the whole sign-off runs of both levels. After the
freeze, an RTL change needs a reason from a sign-off report, a review finding or
a failing test, and the commit that makes it names that reason. Constraints, the
flow and the tests can still change.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Two cycles for the configuration bus and read data between the host
       registers and the stages beside the slices (``arborg_host_regs``)
     - Setup misses of the routed top on those paths: -24.4 ps in run t21 and
       -31.9 ps in run t22, from the stage beside slice 0 to the host's response
       register, about 380 um apart (record "Configuration paths, grid and port
       buffers")
