Barcoo-SF specification
=======================

Barcoo-SF is one slice of a mirrored snoop filter in a 96-core server processor, which carries 96 such slices on its coherent mesh. The slice records which of the chip's 24 clusters may hold each cache line of its share of the address space, and answers each coherent request with the sharer vector that the home agent needs. Four request ports and four response ports connect it to the mesh. A crossbar partition at the center steers each request by an address hash to one of four bank partitions, orders the entry updates and returns the answers. Each bank stores its own sets and a mirror copy of the sets of the diagonally opposite bank, so that an entry whose primary copy fails ECC is answered from the mirror and then repaired.

The slice is built in ASAP7 for a clock of 1.125 GHz (889 ps). It was planned at 8 ways with about 118,000 standard cells and 32 SRAM macros, and is built at 10 ways with 40 SRAMs. This is the second plan. The first full pass took every level to GDS on a split that kept the banks' words and the ports' answers in the crossbar, and its crossbar could not reach the required outline (see Die outline from the first full pass). The second plan keeps each bank's words, answers and victims in the bank, and the crossbar keeps the ordering state and the switch. What is seen at the ports and registers is defined in :doc:`the interface specification <interface>`, and the ports between the partitions in :doc:`the partition interfaces <partitions>`. Neither is repeated here.

Hierarchy and names
-------------------

The slice is built from a top and two kinds of partition. The requirements estimated the cells of each level, the first full pass measured them, and the second plan moved the storage that belongs to a bank into the bank.

=================== ============ ================= ===================== ======================== ======================== =============
Level               Module       Instances         Cells (requirements)  Cells (first pass)       Cells (second plan)      Top layer
=================== ============ ================= ===================== ======================== ======================== =============
top                 barcoo_sf    one               10,000 of its own     about 1,600 of its own   see Sizes                M7
crossbar partition  sf_xbar      ``u_xbar``        20,000                about 80,000             see Sizes                M6
bank partition      sf_bank      ``u_bank0`` to    22,000 and 8 SRAMs    7,724 and 10 SRAMs       see Sizes                M5
                                 ``u_bank3``       each
=================== ============ ================= ===================== ======================== ======================== =============

The way count was set from the first synthesis. At 8 ways the slice had about 4 x 7,000 + 80,000 + 1,600 = 110,000 cells, and at 10 ways about 112,500, so 10 ways, the largest count allowed, came nearest the planned 118,000. The first crossbar was about four times its estimate. Its write-ordering tables held 32 encoded 64-bit words with their sets and ways (about 5,000 flops), the response buffers 64 flits of 40 bits with their slot state (about 3,700), and the request queues 32 flits of 64 bits with their decoded fields (about 2,800), against 3,400 flops in all in the estimate. At 50% utilization that crossbar needed a band that no 1.1:1 outline can hold.

The top contains the port registers, the reset register, the configuration registers with the error log, and the wire stations, which are the mirror link registers. It also carries the payloads of the crossbar's offers and failover reads to the far side over the banks, by wire. The crossbar contains the four 8-entry request queues, one arbiter per bank, the write-ordering table (WOT) without words, the replacement pointers, the answer slot reservation counts, the response switch and the credit counters. A bank contains its SRAMs, the SEC-DED decoders and tag compares, the victim table, the update logic and encoder, the write buffer, the answer slots, the initialization sweep and the error injection. M8 and M9 carry power only.

Sizes that more than one level needs are defined in ``sf_pkg`` (``WAYS``, ``QUEUE_DEPTH``, ``WOT_DEPTH``, ``ANSWER_SLOTS``, ``VICTIM_DEPTH``, ``WINDOW``, ``BANK_LATENCY``). ``WAYS`` is 10, from the range of 6 to 10 that the requirements allow. It is set in the package and never per instance. Capacity follows the way count (4 banks of 128 sets, 5,120 entries at 10 ways), and throughput does not.

SRAMs and clock gates are used only through wrappers. ``sf_sram_256x64`` contains one ``fakeram_256x64`` and serves one way. ``sf_clock_gate`` contains the ASAP7 integrated clock gate, with its test enable on ``scan_en``.

Partition ports are named by the link they belong to.

=============== ==================================================================
Prefix          Link
=============== ==================================================================
``port_req_``   request ports, top to crossbar
``port_rsp_``   response ports, crossbar to top
``cmd_``        bank commands and answer takes, crossbar to bank
``res_``        bank results and head answers, bank to crossbar
``mirror_out_`` the mirror link, from a bank to the top's link register
``mirror_in_``  the mirror link, from the top's link register to the diagonal bank
``offer_``      payloads of offers to a bank on the far side, crossbar to top and back
``failover_``   payloads of failover reads for the diagonal bank, crossbar to top and back
``cfg_``        configuration values to a partition, and CFG packets between crossbar and top
``err_``        error events, crossbar to top
=============== ==================================================================

Every level also has ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``. Every partition output is driven by a flip-flop, and every partition input reaches a flip-flop or an SRAM pin within the same cycle.

Entries and code
----------------

The line address A[39:0] is bits [45:6] of a 46-bit physical address with 64-byte lines. The set takes 7 bits (128 sets per bank) and the bank 2 bits, which leaves a tag of 31 bits. An entry and its check bits fill one SRAM word.

=========== ========== ====================================================
Word bits   Field      Content
=========== ========== ====================================================
[63:57]     check      seven SEC-DED check bits
[56:26]     tag        A[39:9]
[25:24]     state      0 invalid, 1 shared, 2 unique (3 is never written)
[23:0]      sharers    bit *c* set when cluster *c* may hold the line
=========== ========== ====================================================

The 57-bit entry is protected by a (64,57) Hsiao SEC-DED code. Each data bit has a distinct odd-weight column of seven bits with a weight of 3 or more, and there are exactly 35 + 21 + 1 = 57 such columns, so the tag, state and sharers fill the 64-bit word with no spare bit. A single flipped bit is corrected and a double flip is detected. The code is linear, so the all-zero word is a valid codeword and decodes as an invalid entry, which the initialization sweep and an EVICT of the last sharer rely on. Error injection flips at most two bits.

Address hash and mirror
-----------------------

The set is A[6:0] and the tag is A[39:9]. The bank is A[8:7] exclusive-or the 2-bit fold of the tag, as defined in the interface specification. Because the tag is stored, the bank number and the tag give back A[8:7], which the victim address of an eviction answer needs.

Each bank has ``WAYS`` SRAMs of 256 rows, one per way. Rows 0 to 127 hold the bank's own sets, and rows 128 to 255 hold the mirror copy of the diagonally opposite bank (bank *b* mirrors bank *b* xor 3). Set *s* in way *w* of bank *b* is mirrored at row 128 + *s*, way *w*, of bank *b* xor 3.

====== ============ =========================================
Bank   Position     Rows 128 to 255 mirror
====== ============ =========================================
0      north-west   bank 3
1      north-east   bank 2
2      south-west   bank 1
3      south-east   bank 0
====== ============ =========================================

Allocation takes the lowest invalid enabled way, or else the next enabled way at or after the bank's round-robin pointer. The crossbar keeps one pointer per bank and sends it with each command (``cmd_pointer``), together with the bank's enabled ways (``cmd_way_enable``). A failover read therefore chooses its victim in the mirror bank as the primary bank would. A disabled way is never allocated but is still compared, so its entries are answered and updated until they are evicted. With no way enabled in ``cmd_way_enable``, a LOOKUP, READ_SHARED or READ_UNIQUE that misses is answered *disabled*, by a failover read as by a lookup, since both carry the primary bank's mask.

Pipeline and latency
--------------------

The crossbar schedules every bank cycle. A bank cycle is a lookup of one own row, a failover read of one mirror row, a primary write of a word from the bank's write buffer, or a mirror write of a word that arrives on the mirror link. The bank is a fixed pipeline that executes its commands in order and never stalls. A command registered on ``cmd_`` at edge *n* is taken by the SRAMs at edge *n* + 1, and its result is registered at edge *n* + 4 (``BANK_LATENCY``). The commands and links are defined in :doc:`the partition interfaces <partitions>`. A lookup passes these edges.

====== =========== ==============================================================
Edge   Level       Register
====== =========== ==============================================================
1      top         request port register
2      crossbar    request queue entry, with bank and set computed, and the
                   queue's window summary for each bank
3      crossbar    bank grant and command (one-cycle arbiter at the bank pins)
4      bank        SRAM address and control, command register
5      bank        read data through the ``WAYS`` SEC-DED decoders, victim compare
6      bank        tag compares, hit, victim and way select
7      bank        result, word into the write buffer, answer into its port's slots
8      crossbar    response switch, one answer per port from the banks' head answers
9      crossbar    response port output register
10     top         response port register, flit on the ``rsp`` pins
====== =========== ==============================================================

The mesh stop samples the answer at edge 11, so a lookup without contention takes 10 cycles as the interface specification counts them, to every bank alike. An answer that reaches an empty set of slots is its port's head answer in the same edge, so the slots add no cycle. The switch register at edge 8 and the output register at edge 9 are the crossbar's two stages on the way from a bank's pins to the port ends of the band. The first pass needed a result register at edge 8 in the crossbar, because its switch took the bank results from the partition pins and decided the send, the buffer slot and the reservations in one cycle (237 ps over after its first placement). The second plan's switch selects among four head answers whose reservations were made at the grant, so edge 8 serves as the switch register.

A failover continues from the lookup's result. The crossbar registers the failing result at edge 8 and issues the failover read to the mirror bank at edge 9. The mirror bank takes it through the same stages and registers its result at edge 13, its word and answer leave on its mirror link in the same edge, the top's link register passes them to the primary bank at edge 14, and the primary bank places the answer in the slot that was reserved for it at edge 15. The switch takes it at edge 16, the crossbar's output register holds it at edge 17, and the response port register is loaded at edge 18. A failover read waits for the mirror bank's cycle when a mirror write reserved it before the failover was known, at most two cycles, so a failover takes 18 to 20 cycles.

====== ================= ======================= ============================
Bank   Lookup (cycles)   Failover (cycles)       Failover read served by
====== ================= ======================= ============================
0      10                18 to 20                bank 3
1      10                18 to 20                bank 2
2      10                18 to 20                bank 1
3      10                18 to 20                bank 0
====== ================= ======================= ============================

The count is the same for all banks and ports because all paths cross the same registers, and each step between two of them is one cycle of wire. An offer to a bank on the far side (edge 2 to edge 3) and the payload of a failover read (edge 8 to edge 9) leave the crossbar and return through the top by wire within their cycle. The mirror link's register in the top is the slice's only wire station, and it is one of the edges counted above. No other step needs one, and none can be added to the lookup path without breaking the 10-cycle bound.

Write ordering
--------------

The WOT has 8 entries per bank. Each granted request takes an entry in its bank's table with its set, a LOOKUP and a VICTIM_DONE too, and the bank's arbiter grants only while an entry is free and does not grant a request whose set has a live entry. A later request to a set therefore always reads the earlier request's writes, and each table fills by at most one entry a cycle. An entry keeps the set, the step, the port, the transaction ID, the reserved answer size and what a failover read needs (tag, opcode, source and the primary's uncorrectable ways). It holds no word. A request writes at most one encoded word with its way (an update, a corrected word written back, or a repair), and the bank that computed it keeps it in its write buffer at the entry's number. A failover result is computed in the mirror bank and returns at once over the mirror link into the primary bank's write buffer, so a word is only ever held in its primary bank, and a bank's buffer is never written by another bank's entry. The entry follows these steps.

===================== ==================================================== ============================================
Step                  Enters when                                          Ends when
===================== ==================================================== ============================================
granted               the arbiter grants the request (edge 3)              the bank's result arrives
failover              the result shows a failover                          the mirror bank's result arrives
primary write         the result carries a word, or a failover result      the write from the primary's buffer is issued
                      carries none while the lookup left one
mirror write          the primary write of an update has been issued       the send from the primary's buffer is issued
===================== ==================================================== ============================================

The entry retires, and its set is released, at its result when there is nothing to write, or else when its last write has been issued. A mirror write is issued as a send to the primary bank, which puts the word on its mirror link one edge later. The top's link register passes it to the diagonal bank one edge after that, together with the crossbar's mirror write command for row 128 + set. The send is issued only after the primary write, so a mirror copy is never written ahead of its primary. Corrected words and repairs go to the primary only.

A bank that grants a lookup every cycle keeps five entries live (grants at edges 3 to 7 before the first retires), so the remaining three hold updates that wait for write slots.

Each bank cycle is given to one command in this order.

========== =============================================================================
Priority   Command
========== =============================================================================
1          mirror write, whose cycle was reserved when its send was issued two edges earlier
2          failover read for this bank's mirror rows
3          primary write of this bank's table
4          lookup granted by this bank's arbiter
========== =============================================================================

Mirror writes and failover reads to a bank both come from the diagonal bank's table. Lookups cannot be starved, because writes and failover reads come only from granted requests and no request is granted while the bank's table is full.

The arbiter of a bank looks at a window of the first four entries (``WINDOW``) of each request queue and takes the oldest entry that targets its bank. When that entry's set is busy, the port offers nothing to this bank in that cycle, which keeps one port's requests to one bank in their order of arrival. Between ports the arbiter is round-robin.

In the first pass the grant cycle ran from a queue at one end of the band to an arbiter near the center and back to the command register, and crossed about 200 um of the band. In the second plan each queue registers its window summary for every bank at edge 2, next to the queue: the oldest window entry that targets the bank, with the fields that the arbiter and the command need. The arbiters, the WOT and the command registers stand together at the bank pins, so the grant cycle crosses the band once, from the summary registers to the arbiter. A summary that was granted at edge *n* is seen again in the cycle after, before the queue has removed it, so the arbiter masks that port for one cycle after each grant.

Victims
-------

A replacement removes a line whose old sharers are still to be invalidated by the home agent. The primary bank of the set keeps every line that it has replaced in a victim table of 4 entries (``VICTIM_DEPTH``) until the agent sends VICTIM_DONE for the line. The table is compared with every request's set and tag in the cycle of the SEC-DED decode, so the compare adds no cycle. A request for a line in the table is answered *retry* and changes nothing, and so is an allocation that must replace a valid entry while the table is full. VICTIM_DONE frees its entry and is answered *miss*.

A failover allocation chooses its victim in the mirror bank, which has no view of the primary's table. A READ_SHARED or READ_UNIQUE that goes to failover therefore reserves a victim entry in its primary bank at its lookup result, before the failover read is issued, and is answered *retry* without a failover read when no entry is free. When the failover's result returns over the mirror link, the entry takes the victim line or is freed. Entries are taken at the bank's own lookup results only, one a cycle, so a normal replacement and a failover allocation in one bank can never both count on the last free entry.

Without the table, a READ_UNIQUE of a victim line could be answered *allocated* with no earlier owner while the victim's old sharers still held it. The message model checks that no line has two owners with the table, and that a full table cannot deadlock the slice, since retry answers still drain the queues. The table's 4 entries are set from the invalidation round trip of the bench's agents, which the sustained run uses.

Responses and credits
---------------------

Answers are kept in the bank that produced them. Each bank has 4 answer slots of one flit per response port (``ANSWER_SLOTS``), and an *evicted* answer takes two. The crossbar keeps, beside each bank's arbiter, the count of that bank's reserved slots for each port. A grant reserves two slots for READ_SHARED and READ_UNIQUE (which may evict) and one for any other request, and the arbiter grants a request only when its reservation fits. The four arbiters therefore never share a count, and no answer can arrive without a slot. The reserved size travels with the request and comes back with the answer, so the crossbar releases exactly what it reserved when it takes the answer.

The response switch takes, for each port, one answer a cycle from the banks' head answers for that port and from the crossbar's own answers (illegal, disabled and configuration), by round robin, and sends the two flits of an *evicted* answer back to back. The round robin stops at the first waiting source in its order, and that source keeps the turn until the port holds the mesh credits for all its flits. An *evicted* answer therefore never waits behind one-flit answers that arrive later, even when the mesh stop returns one credit at a time. Answers of one port from one bank leave in order, except that a failover answer leaves after younger answers to other sets. Answers from different banks leave in any order, as the interface allows. A taken head answer is removed one edge later, so the switch does not take from the same bank and port in two consecutive cycles. One port's answers come from four banks, so a port still sends one flit a cycle when its answers are spread over them.

With no response credits a port's answers stay in the banks' slots, the reservations stop its requests at the arbiters, and the back-pressure reaches the sender through the request credits. No answer is dropped.

The crossbar frees a request queue entry when the entry leaves the queue and returns one ``port_req_credit`` pulse for each. Up to four entries of one port can leave in a cycle while the credit line carries one pulse a cycle, so each port keeps a count of credits still owed.

Throughput
----------

One request in four modifies an entry, which costs a lookup and a primary write in its bank and a mirror write in the diagonal bank. A request therefore needs 1 + 0.25 x 2 = 1.5 bank cycles on average. Hashed addresses spread lookups, primary writes and mirror writes evenly over the four banks, so the banks can serve at most 4 / 1.5 = 2.67 requests per cycle. A send uses no bank cycle of the primary bank.

The bound is not reached because a request holds its set from grant to result and a blocked queue head holds up the others. A queue model of four saturated ports with hashed addresses gives about 2.0 requests per cycle (1.93 to 2.03) when each arbiter sees only the queue heads, and 2.46 with the 4-entry window. The window is needed to reach the required 2.0 at all. The first pass measured 2.736 requests per cycle, above the bound, because its workload modified fewer than one request in four. The sustained run now holds the modifying share at exactly one in four, counted by entry writes, counts bank cycles by kind, and reports retry answers and VICTIM_DONE requests apart from completed requests.

Failover and repair
-------------------

A lookup whose primary set has no hit and holds an uncorrectable way is answered from the mirror. The crossbar issues a failover read of the mirror row with the ways that were uncorrectable in the primary (``cmd_primary_bad``), and the mirror bank compares and updates as the primary bank would have done, with the primary bank's way-disable mask and replacement pointer. The failover keeps the request's WOT entry until the mirror bank's result, which carries at most one write word. The word and the answer return over the mirror link to the primary bank, whose buffer and answer slots take them as if its own lookup had produced them. The lookup that failed over leaves a corrected word, if it read one, in its buffer entry and reports it with ``res_write_valid``. The WOT keeps this flag per entry, so that a failover result without a word of its own schedules the primary write of that word instead of retiring the entry, while a failover result with a word replaces it in the buffer.

The word is chosen by these rules.

- A request that modifies the set writes its update to both copies, primary first. A repair of another way is left to a later failover.
- Otherwise the lowest way that is uncorrectable in the primary and clean or corrected in the mirror is repaired, in the primary only. Further damaged ways are repaired by later failovers.
- A word that decoded as uncorrectable is never written back. Without this a detected error could return as a valid entry with a random tag.
- A correctable primary word is corrected in the answer and written back to the primary when the request has no other write, also after a failover. A corrected mirror word is not written back.

A hit in a clean or corrected way is a valid answer whatever the other ways hold, and needs no failover. When no way hits and a way is uncorrectable in both copies, the answer is *uncorrectable* with every sharer bit set, nothing is allocated, and the event is logged. The repair or write-back above is still made. A failover READ_SHARED or READ_UNIQUE that misses while every enabled way is uncorrectable in the mirror copy alone can see no victim there, since the mirror bank cannot read those ways' lines and sharers: the mirror bank answers it *retry* (``match_no_victim``), its primary bank frees the victim entry that it reserved, and the repair or write-back above is still made, so that the request sent again allocates from the primary. Each such retry repairs one more primary way, so a request is answered otherwise after at most as many retries as the set has ways uncorrectable in the primary alone. Error injection can damage the primary, the mirror or both copies of a bank's entries, so that this case can be tested.

Configuration
-------------

CFG packets on port 0 reach the configuration registers at the top. The crossbar hands a packet to the top on ``cfg_req_``, and the top answers one cycle later on ``cfg_rsp_``. The register values reach the partitions on ``cfg_`` ports (the slice enable and way-disable masks to the crossbar, injection to the banks), and error events come back on ``err_``.

A CFG packet is a barrier on port 0. It leaves port 0's queue only when every older port 0 request has been answered (no port 0 slot is reserved in any bank) and has issued its writes, and no younger port 0 request is granted before the packet's answer has left on response port 0. A CFG read then sees the error events of all older port 0 requests, and a CFG write acts on all younger ones, including the victim choice of a younger allocation and the injection into a younger write. Requests of ports 1 to 3 are not ordered against CFG packets.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low. The top registers it twice and drives the partitions' ``rst_n`` from the second register, so the partitions enter and leave reset two edges after the pin. The top's port registers are held in reset while either the pin or that register is low. Their outputs (``reqN_credit``, ``rspN_valid``, ``err_irq``) drop at the first edge of reset and leave reset together with the partitions. No flip-flop has an asynchronous reset, because the ASAP7 scan flip-flops have none. Flops that hold only data have no reset and are qualified by a valid bit. Clock gates are held open while their partition is in reset, so that gated registers are reset too.

The response credit inputs ``rspN_credit`` pass through two registers without reset on their way to the crossbar. The interface lets a mesh stop return a credit in the first cycle after reset, and the crossbar's counter leaves reset two edges after the pin. The two registers delay the pulse by the same two edges, so it arrives at the counter's first edge out of reset and is counted.

The pin must be held low for at least 8 cycles. The partitions see the reset two edges late and need one edge in reset to clear, so 8 cycles leave margin. After reset each bank writes the all-zero word to all rows of all ways, one row a cycle for 256 cycles, and reports ``res_init_done``. When all four banks have done so, the crossbar returns 8 request credits on each port, one pulse a cycle. A reset in mid-traffic drops all requests in flight, every answer in the banks' slots and every victim entry. The slice has one clock and one reset, so no part of it can be reset alone.

Clocks, modes and scan
----------------------

There is one clock port, ``clk``, and two modes. Both use the clock name ``clk``, 27 ps setup and 8 ps hold uncertainty, and 5% OCV derates.

====== ========= ================================ =====================================================
Mode   Period    ``scan_en``                      Port delays
====== ========= ================================ =====================================================
func   889 ps    0 by case analysis               355 ps on requests, responses and other ports, 490 ps on ``err_irq``
shift  10 ns     timed as an input, 0 to 3 ns     3 ns on every port
====== ========= ================================ =====================================================

The design is full scan. Every flop is an ASAP7 SDFH scan flop, which has only a QN output, so each flop inverts the data shifted through it and a chain of odd length inverts its data. The slice has 8 chains: one in each bank, two in the crossbar and two in the top. They are stitched in placement order by the project's OpenDB scripts, because OpenROAD's scan replacement crashes on the ASAP7 library. Each partition declares its scan ports in its RTL, with the outputs tied low until the chains are stitched. The SRAM chip enables are held off while ``scan_en`` is high. Clock gates have their test enable on ``scan_en``, so gated flops shift too.

The clock enters at the south edge at the center, runs up the channel between banks 2 and 3, and is rooted in the channel just south of the crossbar, where the top can place buffers. From the root it is balanced to the five partition clock pins and to the port registers at the west and east ends. Clock buffers are LVT.

Floorplan
---------

Utilization is the area of standard cells and taps, plus the macros in a bank, over the partition's core area less any keep-out, measured at floorplan. It starts at 53% in a bank and 50% in the crossbar. The outline of the second plan is derived from the areas that its synthesis gave at floorplan (scan flops and taps included), the utilizations, the channels and the die's aspect of 1.05 to 1.15.

======================================= =============================================================
Item                                    Derivation
======================================= =============================================================
bank area                               10 SRAMs of 16.72 x 42 um (7,022.4 um\ :sup:`2`) and 2,792.6
                                        um\ :sup:`2` of cells and taps: 9,815 um\ :sup:`2`
bank core height                        the SRAM stack of two rows 43.2 um apart (85.2 um) and a
                                        logic band of 34.29 um, the least that its horizontal wiring
                                        routes in (a band one 2.16 um SRAM grid step lower overflowed,
                                        bank-v2-grt-9): 119.61 um
bank core width                         2,928 sites (158.112 um), the SRAM columns, their channels
                                        and the open side east of them
bank utilization                        9,815 / (158.112 x 119.61) = 51.9%, within the 53% +/- 2%
bank die                                with the core's margins: 159.192 x 120.15 um
die width                               the area goal over the die height, 101,000 / 308.88 =
                                        326.99 um, on the 0.576 um step of the crossbar's pins: two
                                        bank columns and a 7.56 um channel, 2 x 159.192 + 7.56 =
                                        325.944 um
crossbar area                           6,786 um\ :sup:`2` of cells and taps (45,790 cells at
                                        synthesis, with the link and relays), and the 400 um\ :sup:`2`
                                        keep-out
crossbar band                           set by its wiring, not its cells: 60.288 um on the 0.192 um
                                        grid, the least height at which its global route came near
                                        routing (see below), so the crossbar starts near 40% and not
                                        at 50%
die height                              two bank rows, the band and channels of about 4 um, on the
                                        rows' 0.27 um grid: 2 x 120.15 + 60.288 + 8.292 = 308.88 um
channels                                4.074 um (south) and 4.218 um (north), each 15 rows, which
                                        hold the top's link registers, clock root and reset
                                        registers, and 7.56 um between the bank columns, which holds
                                        the clock's path from the south edge
die                                     325.944 x 308.88 um, 100,678 um\ :sup:`2`, 1.055:1
======================================= =============================================================

The die meets the goals of at most 101,000 um\ :sup:`2` and an aspect of 1.05 to 1.15, with 322 um\ :sup:`2` to spare on the area and 0.005 on the aspect. The crossbar is 305.856 um wide, between strips of 9.792 and 10.296 um at its ends where the top's port registers stand. Every channel is within the 12 um allowed.

=================================== ======================== ==================== ===================
Region                              Orientation              x (um)               y (um)
=================================== ======================== ==================== ===================
bank 0                              R0                       0 to 159.192         188.73 to 308.88
bank 1                              MY                       166.752 to 325.944   188.73 to 308.88
bank 2                              MX                       0 to 159.192         0 to 120.15
bank 3                              R180                     166.752 to 325.944   0 to 120.15
crossbar                            R0                       9.792 to 315.648     124.224 to 184.512
top, ports 0 and 1, configuration   \-                       0 to 9.792           124.224 to 184.512
top, ports 2 and 3                  \-                       315.648 to 325.944   124.224 to 184.512
sensor keep-out                     \-                       104.08 to 124.08     144.44 to 164.44
=================================== ======================== ==================== ===================

The keep-out is centered 35% of the width from the west edge (0.35 x 325.944 = 114.08 um) and half the height from the south edge (154.44 um). It lies inside the crossbar, 20.2 um above its south edge and 20.1 um below its north edge. The crossbar carries it as a hard placement blockage and as routing blockages on M1 to M6, with its rows, rails and straps cut out, and the top routes nothing on M1 to M6 there either. The traffic of ports 0 and 1 and of the configuration link passes above and below it.

In a bank (as placed in R0) the south edge faces the crossbar. The ten SRAMs stand upright in five columns of two against the north edge, and each column turns its pin edge to a vertical channel that runs down into the logic band along the south edge, so no net crosses an SRAM column (derived in :doc:`the bank's physical design <physical_bank>`). Every bank pin lies on the south edge. The head answers and their takes lie at the end toward the die's vertical center line, under the answer slots, which stand in a region at the foot of the open side, and the mirror link lies next to them, where the diagonal bank's link is nearest.

The pins of ports 0 and 1 and of ports 2 and 3 lie on M4 and M6 along the crossbar band at the west and east edges. The south-edge pins (``clk``, ``rst_n``, ``err_irq`` and the scan ports) lie on M7 or in the channel between banks 2 and 3.

A band that holds the crossbar's cells at 50% does not hold the wiring that crosses it from west to east. In the crossbar's placement against the bank's final pins (run xbar-plan2-place-5), 2,894 nets crossed the band's vertical middle against 2,847 horizontal tracks of M2, M4 and M6 (1.02 per track), and 1,986 crossed the cut at the keep-out against 1,598 tracks (1.24). At the middle the write-ordering tables drove 677 of them, chiefly the failover payload to the diagonal bank's command register, the mirror link 661, the head answers 640 and the queues' offers 482. At the keep-out the mirror link drove 578, the queues 521 and the tables 509. A trial global route overflowed by 198,185, with a horizontal demand of about 104% of the tracks (M2 115.8%, M4 103.6%, M6 86.1%). The area and aspect goals leave the band no height to add, since the slice is 100,767 um\ :sup:`2` of the 101,000 allowed.

The banks route only to M5, so M6 and M7 over the banks belong to the top, while over the crossbar the top has only M7. The mirror link, which was only a register stage in the crossbar, therefore passes through a link register in the top, and the payloads of offers and failover reads for the far side leave the crossbar and cross over the banks on M6 (see :doc:`the partition interfaces <partitions>`). An offer runs over the bank row of the bank that it goes to, and a failover payload over the row of the table that sends it, between pins on the crossbar's north or south edge within 50 um of its ends (``RELAY_SPAN``). The fields that the arbiters and command registers decide on stay in the band, and every cycle is unchanged. With these changes the middle's crossing nets fell to 1,538 and those at the keep-out to 1,195 (run xbar-relay-place-1), and the trial global route's overflow from 198,185 to 24,587. What was left lay where each bank's grant logic, table and command registers meet the near queues (x 60 to 80 um and 240 to 260 um of the crossbar) and beside the keep-out, over the band's whole height. The channels were then narrowed to about 4 um, which is what the top places in them, and the band grew to 53.76 um, where the flow's global route still held near 4,000 (run xbar-relay-grt-3). The banks then gave up one 2.16 um step of their logic bands each, which they still route in (bank-v2-grt-10), and the band became 57.984 um: its trial route ends at 42 and setup and hold are met after its tree (runs xbar-relay-place-6 and xbar-relay-cts-6), but the flow's global route after the tree held between 773 and 1,222, chiefly in the west columns beside the keep-out (run xbar-relay-grt-6). A 60.288 um band ended that route at 28 (run xbar-relay-grt-5). The bank columns, which stood 11.016 um apart for the clock's path alone, were then moved to 7.56 um, and the height that this gave under the area goal went to the band, now 60.288 um on a die of 325.944 x 308.88 um. With M4 to M6 derated by 0.15 the flow's global route after the tree then held near 90 (run xbar-relay-grt-8a), all of it in a column 4 um wide at the middle of the west banks' command pins, where the grant logic, centred on the pins, drew the payloads that it selects from the west across the pins and back. With the west banks' grant logic west of their pins and the registers of the response ports and relay outputs fixed at their pins, the band routes globally with no overflow (run xbar-relay-grt-12). The crossbar so starts at 40% utilization and not at the 50% of the requirements, since its wiring and not its cells sets its height.

Die outline from the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass placed and routed every level on outlines recomputed from the measured cell areas. They are derived here from the areas, the utilization targets (53% in a bank, 50% in the crossbar), the channels and the 1.1:1 aspect. The measurements are those of :doc:`the bank's physical design <physical_bank>` and :doc:`the crossbar and top physical design <physical_xbar_top>`.

======================================= =============================================================
Item                                    Derivation
======================================= =============================================================
bank area                               10 SRAMs of 16.72 x 42 um (7,022.4 um\ :sup:`2`) and 1,373.7
                                        um\ :sup:`2` of cells and taps as placed: 8,396.1 um\ :sup:`2`
bank core at 53%                        8,396.1 / 0.53 = 15,841.7 um\ :sup:`2`
bank core height                        the SRAM stack (two rows of 42 um) and 22.53 um of wiring
                                        between and below the rows: 106.65 um (395 rows)
bank core width                         15,841.7 / 106.65 = 148.54 um, 2,752 sites (148.608 um)
bank die                                with one row and ten sites of margin: 149.688 x 107.19 um
die width                               two bank columns and an 11.016 um channel:
                                        2 x 149.688 + 11.016 = 310.392 um
crossbar area                           12,874 um\ :sup:`2` of cells and taps at floorplan (89,690
                                        cells), and the 400 um\ :sup:`2` keep-out
crossbar core at 50%                    12,874 / 0.50 + 400 = 26,148 um\ :sup:`2`
crossbar band at 50%                    26,148 um\ :sup:`2` over the 288.576 um wide core is 90.6 um,
                                        and 92.8 um with the core's 1.08 um inset on each side
die height at 50%                       two bank rows, the channels of 6.09 and 6.6 um and the band:
                                        2 x 107.19 + 12.69 + 92.8 = 319.9 um, 0.97:1
die height at 1.1:1                     310.392 / 1.1 = 282.2 um, which leaves the crossbar a band of
                                        282.2 - 227.07 = 55.1 um, 86% utilization
======================================= =============================================================

The crossbar's area at 50% sets a die of 0.97:1, and 1.1:1 is not reachable without placing the crossbar at 86%, since the width is fixed by the banks. The crossbar's band is further set by its wiring rather than its area: nearly every flit, command and result crosses it from west to east, and a band of 87.75 um (53%) did not route. The band that routed is 113.4 um (40.6%), which gives the built die:

=================================== ===========================================
Item                                Value
=================================== ===========================================
die                                 310.392 x 340.47 um (0.91:1)
bank                                149.688 x 107.19 um, 53.2% as placed
crossbar                            290.736 x 113.4 um, 40.6% at floorplan
channels                            11.016 um between the bank columns; 6.09 um
                                    (south) and 6.6 um (north) beside the crossbar
=================================== ===========================================

Power
-----

VDD and VSS form one domain. Each partition has M1 and M2 rails and M5 straps, which also reach the SRAMs' M4 power pins. The banks' supply pins are their M5 straps. The crossbar adds M6 straps, which are its supply pins, because its signal routing on M6 leaves the top's via stacks no way down to M5. The top has an M8 and M9 mesh fed from bumps on a 40 um grid, VDD and VSS alternating, with via stacks down to the partitions' supply pins and the top's own rails.

The drops of the two levels add, so the static IR-drop limit of 3% per rail is shared out as 2.5% at the top (bumps to partition pins) and 0.5% inside each partition. Over a bank the top's M8 straps of each net are 2.16 um apart, so that each bank M5 strap is tapped often enough for the bank's small share.

The 32 SRAMs draw about 150 mW at 4.5 mW each at full activity (estimate), and the logic is assumed to draw about as much again. About 0.3 W over 291 x 265 um is 3.9 W/mm\ :sup:`2`, so the strap widths of the mesh are set from the IR budget rather than taken from the platform's defaults.

Timing
------

======== ============================ =============
Check    Corner                       Uncertainty
======== ============================ =============
setup    SS, 0.63 V, 100 C            27 ps
hold     SS, and FF at 0.77 V, 0 C    8 ps
======== ============================ =============

Every corner uses 5% OCV derates and extracted parasitics. SLVT cells make up at most 35% of the cells, and LVT is the base flavour for flops and clock buffers.

The SRAM has a typical view only (218 ps from clock to output), so sign-off applies a 10% derate to it, giving 240 ps. Figures that rest on this view are estimates. Because the kit's cells are about 1.37 times slower at SS than at TT, the bank's read stage is designed for 218 x 1.37 = 300 ps from the SRAM, which leaves 889 - 27 - 300 = 562 ps, before derates, for the SEC-DED decoders and the read register's setup.

The tightest stages are the crossbar's grant cycle (window eligibility, the set compare against the WOT, the response reservation, round-robin and a 16-to-1 payload multiplexer) and the SRAM read through the decoder. The port budgets of the partitions are written from the register-to-pin delays of these stages. Flat timing with extracted parasitics across both levels is checked by the project's own script.

Protocol models
---------------

The protocol models of the slice, with what they check and what they found, are described in :doc:`protocol_models`.

Open items
----------

A way that is uncorrectable in both copies is never rewritten, because no readable copy of it exists and the entry that it held is unknown. Every later miss in its set is then answered *uncorrectable* until the next reset. The home agent still snoops every cluster for such answers, so coherence holds, but the set is lost to the slice. The protocol models reach this state.

A failover answer waits in its primary bank's slots behind older answers of its port, so with other answers of that port waiting it can take longer than 20 cycles. The interface specification bounds failover latency without contention.

The replacement race of the first plan is closed by the victim table and VICTIM_DONE, and the failover answers of the first plan that could meet at one port in one cycle now wait in their own banks' slots.

RTL of the second plan
----------------------

The first full pass froze the RTL at commit 12a5265. The freeze is lifted for the second plan's changes, each of which has its reason in this specification (the outline, the first pass's runs, or a row of the design review). From the second plan's synthesis on, a change to the RTL again needs a reason from a report, a review or a failing test, which its commit states.
