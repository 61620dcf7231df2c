Partition interfaces
====================

The slice is built from three levels: the top (``barcoo_sf``), one crossbar partition (``sf_xbar``, instance ``u_xbar``) and four copies of the bank partition (``sf_bank``, instances ``u_bank0`` to ``u_bank3``). Every partition output is driven by a flip-flop, and every partition input reaches a flip-flop or an SRAM pin within the same cycle. Buses that serve several ports or banks are flat vectors, with port or bank *i* in slice *i* (for example ``port_req_flit[64*i +: 64]``). At ``sf_xbar`` the ports of the bank links have the names that they have at ``sf_bank``, with the directions reversed and widened to the four banks, bank *b* in slice *b* (``res_answer_flit`` of bank *b* is ``res_answer_flit[160*b +: 160]``). ``W`` is ``WAYS`` from ``sf_pkg``.

The crossbar decides every bank cycle and keeps the ordering state. A bank keeps everything that its own results produce: the encoded words waiting to be written (write buffer), the answers waiting for their response port (answer slots) and the lines that it has replaced (victim table). Words reach the diagonal bank over the mirror link, which passes through one register in the top (the link register) and is never stored.

Common ports
------------

================= ===== ================ ================================================
Port              Dir   Width            Function
================= ===== ================ ================================================
``clk``           in    1                clock
``rst_n``         in    1                synchronous reset from the top's reset register
``scan_en``       in    1                scan shift enable
``scan_in``       in    1 (bank), 2      scan chain inputs
``scan_out``      out   1 (bank), 2      scan chain outputs, tied low until stitched
================= ===== ================ ================================================

Top to crossbar
---------------

======================= ===== ====== =============================================================
Port (at ``sf_xbar``)   Dir   Width  Function
======================= ===== ====== =============================================================
``port_req_valid``      in    4      request flit valid, from the request port register
``port_req_flit``       in    256    request flits
``port_req_credit``     out   4      one pulse per freed request queue entry
``port_rsp_valid``      out   4      response flit valid, to the response port register
``port_rsp_flit``       out   160    response flits
``port_rsp_credit``     in    4      response credit pulses, delayed to line up with reset
``cfg_enable``          in    1      slice enable (CONTROL[0])
``cfg_way_disable``     in    4*W    way-disable masks, bank *b* in slice *b*
``cfg_req_valid``       out   1      a CFG packet for the configuration block
``cfg_req_write``       out   1      write flag
``cfg_req_index``       out   4      register index
``cfg_req_data``        out   24     write data
``cfg_rsp_valid``       in    1      answer of the configuration block, one cycle after the request
``cfg_rsp_data``        in    24     register value after the access
``err_valid``           out   1      error event
``err_kind``            out   2      1 corrected, 2 failover, 3 uncorrectable answer
``err_bank``            out   2      bank
``err_row``             out   8      SRAM row
``err_way``             out   4      way
``err_corrected``       out   4      a bank read with a corrected word, one bit per bank
``err_failover``        out   1      a failover read was issued
``err_uncorrectable``   out   1      an uncorrectable answer was given
======================= ===== ====== =============================================================

``err_valid`` with ``err_kind``, ``err_bank``, ``err_row`` and ``err_way`` carries the first event of a cycle for ERROR_FIRST, and ``err_corrected``, ``err_failover`` and ``err_uncorrectable`` carry the counts.

Crossbar to bank
----------------

A command registered on ``cmd_*`` at edge *n* is taken by the bank (its SRAMs and its command register) at edge *n* + 1, and the result of a read is registered on ``res_*`` at edge *n* + 4 (``BANK_LATENCY``). The bank never stalls. A bank cycle is one of four commands.

========= ============= ====================================================================
``kind``  Command       Bank cycle
========= ============= ====================================================================
0         lookup        read and compare every way of own row ``cmd_row`` (0 to 127)
1         failover      read and compare every way of mirror row ``cmd_row`` (128 to 255) for
                        the diagonal bank's request in its table entry ``cmd_entry``
2         write         write the word of write buffer entry ``cmd_entry`` to its way, at own
                        row ``cmd_row``
3         mirror write  write the word on ``mirror_in_data`` to way ``mirror_in_way`` at mirror
                        row ``cmd_row``
========= ============= ====================================================================

The send command (``cmd_send_valid``) is separate from the bank cycle and uses no SRAM. It puts write buffer entry ``cmd_send_entry`` on the bank's mirror link one edge later.

========================== ===== ====== ===========================================================
Port (at ``sf_bank``)      Dir   Width  Function
========================== ===== ====== ===========================================================
``cmd_valid``              in    1      a bank cycle command
``cmd_kind``               in    2      see the command table
``cmd_row``                in    8      SRAM row: the set, plus 128 for a mirror row
``cmd_entry``              in    3      WOT entry of the primary bank
``cmd_opcode``             in    3      LOOKUP, READ_SHARED, READ_UNIQUE, EVICT or VICTIM_DONE
``cmd_source``             in    5      source cluster
``cmd_tag``                in    31     tag to compare
``cmd_bank``               in    2      primary bank of the request, for the victim line address
``cmd_port``               in    2      response port of the answer
``cmd_txn``                in    12     transaction ID of the answer
``cmd_size``               in    1      the answer holds two answer slots (READ_SHARED, READ_UNIQUE)
``cmd_way_enable``         in    W      enabled ways of the primary bank
``cmd_pointer``            in    4      round-robin replacement pointer of the primary bank
``cmd_primary_bad``        in    W      failover: ways uncorrectable in the primary
``cmd_send_valid``         in    1      send a write buffer entry on the mirror link
``cmd_send_entry``         in    3      entry to send
``cmd_answer_take``        in    4      the head answer of port *p* has been taken, one bit per port
``res_valid``              out   1      result of a lookup or failover read
``res_mirror``             out   1      the result is of a failover read
``res_entry``              out   3      WOT entry of the primary bank
``res_failover``           out   1      lookup: the request goes to failover
``res_bad``                out   W      ways that decoded as uncorrectable
``res_uncorrectable``      out   1      failover read: no hit and some way uncorrectable in both copies
``res_corrected``          out   1      some way was corrected
``res_corrected_way``      out   4      lowest corrected way
``res_write_valid``        out   1      the request has a word to write to the primary; with
                                        ``res_failover``, a corrected word, written only when the
                                        failover result has none
``res_write_mirror``       out   1      the word is an update, to be written to the mirror copy too
``res_evicted``            out   1      the allocation replaced a valid entry
``res_way``                out   4      way written, the victim's way on an eviction; undefined
                                        without ``res_write_valid``
``res_answer_valid``       out   4      port *p* has a head answer
``res_answer_two``         out   4      the head answer has two flits (status *evicted*)
``res_answer_size``        out   4      the head answer's request reserved two answer slots
``res_answer_flit``        out   160    first flit of each port's head answer
``res_answer_second``      out   160    second flit (victim line address) of each head answer
``res_init_done``          out   1      the initialization sweep has ended
``mirror_out_valid``       out   1      mirror link valid
``mirror_out_failover``    out   1      1 a failover result for the diagonal bank, 0 a word to mirror
``mirror_out_entry``       out   3      failover result: the diagonal bank's WOT entry
``mirror_out_set``         out   7      failover result: the set
``mirror_out_write``       out   1      failover result: the diagonal bank has a word to write
``mirror_out_way``         out   4      way of the word
``mirror_out_data``        out   64     encoded word
``mirror_out_evicted``     out   1      failover result: a line was replaced
``mirror_out_port``        out   2      failover result: response port of the answer
``mirror_out_two``         out   1      failover result: the answer has two flits
``mirror_out_size``        out   1      failover result: the request reserved two answer slots
``mirror_out_flit``        out   40     failover result: first answer flit
``mirror_out_second``      out   40     failover result: second answer flit
``mirror_in_*``            in    \-     the diagonal bank's ``mirror_out_*``, one edge later
``cfg_inject_load``        in    1      an INJECT write: reload both armed flags from the two inputs below
``cfg_inject_own``         in    1      arm injection for the next write to rows 0 to 127
``cfg_inject_mirror``      in    1      arm injection for the next write to rows 128 to 255
``cfg_inject_position``    in    12     two bit positions, first in [5:0]
``cfg_inject_double``      in    1      flip the second position as well
========================== ===== ====== ===========================================================

Every INJECT write gives one ``cfg_inject_load`` pulse to every bank, with ``cfg_inject_own`` and ``cfg_inject_mirror`` set for the copies that it arms in that bank. The bank then keeps the positions of an armed copy, and the armed injection is used by the next write to those rows.

Results and the write buffer
----------------------------

A lookup registers its result on ``res_*`` at edge *n* + 4, and in the same edge its word, if any, into write buffer entry ``cmd_entry`` and its answer, if any, into the answer slots of ``cmd_port``. A lookup that goes to failover writes no answer, and writes a word only when it corrected one, which stays in the buffer unless the failover result brings a word of its own. The buffer has 8 entries (``WOT_DEPTH``) of a word and its way, indexed by the primary bank's WOT entry, and is written only by the bank's own lookups and by failover results for its own entries.

A failover read registers its control result on ``res_*`` (with ``res_mirror`` set) and its word and answer on ``mirror_out_*`` at edge *n* + 4. The top's link register passes them to the primary bank's ``mirror_in_*`` at edge *n* + 5, and the primary bank loads the word into its buffer entry ``mirror_in_entry`` and the answer into its slots at edge *n* + 6. The crossbar may issue the primary write of that entry from edge *n* + 6 on.

A send command at edge *j* puts the entry's word and way on ``mirror_out_*`` at *j* + 1, the top's link register drives the diagonal bank's ``mirror_in_*`` at *j* + 2, and the crossbar issues the mirror write to the diagonal bank at edge *j* + 2. So the crossbar reserves the diagonal bank's cycle *j* + 2 when it issues the send, and issues a send only at an edge after the primary write of that entry. The crossbar must not issue a send to a bank at edge *c* + 3 when it issued a failover read to that bank at edge *c*, because the failover result takes the bank's mirror link at *c* + 4.

Answer slots
------------

Each bank holds 4 answer slots of one flit for each response port (``ANSWER_SLOTS``), kept in order of arrival. An *evicted* answer takes two slots, and every other answer one. The oldest answer of each port is the head, and its flits drive ``res_answer_flit`` and ``res_answer_second`` from flip-flops. An answer that arrives while its port has no answer is the head in the same edge, so an uncontended lookup needs no extra cycle. When a lookup and a failover result bring answers for one port in the same edge, the lookup's answer is placed first.

The crossbar keeps, for each bank and port, the number of slots that are reserved. A grant reserves two slots for READ_SHARED and READ_UNIQUE and one for every other opcode, and the bank's arbiter grants a request only while the reservation fits in the 4 slots. ``cmd_size`` and ``res_answer_size`` carry the reserved count with the request, so that the crossbar releases exactly what it reserved when it takes the answer, whatever the answer's length. A bank can therefore never receive an answer that it has no slot for, and a failover answer returns to the slots reserved for it in its primary bank.

The crossbar takes a head answer by registering its flits and a pulse on ``cmd_answer_take`` at edge *t*. The bank removes the head at edge *t* + 1, and ignores a take for a port without an answer. The crossbar does not take from the same bank and port at *t* + 1, since the head that it sees then is the one that it took.

Victim table
------------

Each bank has a victim table of 4 entries (``VICTIM_DEPTH``), each with a line's set and tag. It is compared with the request's set and tag beside the SEC-DED decode of every lookup. At the result (edge *n* + 4):

- VICTIM_DONE frees the matching entry and answers *miss*. It writes nothing, logs nothing and never fails over. ``res_bad`` still shows the ways that read as uncorrectable, and the crossbar logs nothing from it while ``res_failover`` is low.
- Any other request whose line is in the table answers *retry*, writes nothing and logs nothing.
- An allocating miss that replaces a valid entry takes a free entry for its victim, and answers *retry* instead when none is free.
- A READ_SHARED or READ_UNIQUE that goes to failover reserves a free entry, and answers *retry* instead when none is free, without going to failover. A reserved entry counts as used. When the failover result returns on ``mirror_in_*``, the entry takes the victim's line address from the second flit if ``mirror_in_evicted`` is set, and is freed otherwise.

Failover reads are not compared with the table, since their primary bank compared the request at its lookup. The victim of a failover result takes its set from ``mirror_in_set`` and its tag from ``mirror_in_second[39:9]``. A failover result arrives only for an entry whose lookup result had ``res_failover`` set, and the bank opens the clock gates of its buffer, slots and table for the link only while it has such a failover outstanding.

Entries are taken only at the bank's own lookup results, one a cycle, so a request sees every entry taken before it. The WOT holds a request's set until its writes have been issued, so no request can meet a victim of its own set that is still being decided.

Bank cycles
-----------

Each bank cycle is given to one command in this order.

========== ======================================================================================
Priority   Command
========== ======================================================================================
1          mirror write, reserved two cycles earlier when its send was issued
2          failover read for this bank's mirror rows
3          primary write of this bank's table
4          lookup granted by this bank's arbiter
========== ======================================================================================

Failover reads and mirror writes to a bank both come from the diagonal bank's table. While a failover read of a bank's table waits to issue, the crossbar issues no send from that bank, so the read waits for at most the two cycles that were reserved before its failover was known.

Mirror link
-----------

The top registers each bank's ``mirror_out_*`` in one link register per bank (``sf_top_link``, instance ``u_link``) and drives it on the diagonal bank's ``mirror_in_*`` (bank *b* receives bank *b* xor 3's link). Only the valid bit is reset, by the same reset register as the partitions. The register holds a value for one cycle only, and nothing in the slice reads its contents on the way. The crossbar has no mirror link ports. A mirror row is written only by a mirror write, whose word left the primary bank's write buffer after the primary write was issued.

Payloads carried by the top
---------------------------

An offer from a request queue to a bank on the other side of the die, and the failover read that a table sends to the diagonal bank's command register, would cross the crossbar band from west to east, where the band has no tracks to spare (see :doc:`the specification <specification>`, section Floorplan). Their payloads therefore leave the crossbar and come back through the top, which carries them over the banks. Ports 0 and 1 and banks 0 and 2 are on the west side, and the other ports and banks on the east side. The top connects each ``offer_out_*`` and ``failover_out_*`` slot to the ``offer_in_*`` or ``failover_in_*`` slot of the same index by a wire and adds no register, so the function and every cycle are those of a connection inside the crossbar. The valid bit, set and size of an offer, which the arbiter decides on, and the failover request, entry, set and bad ways stay inside the crossbar.

Offer slot *p* x 2 + *b* / 2 (``FAR_OFFERS`` = 8 slots, integer division) carries the offer of port *p*'s queue to bank *b* for each port and bank on opposite sides, from slot 0 (port 0 to bank 1) to slot 7 (port 3 to bank 2). Failover slot *b* carries the failover read of bank *b*'s table, and the command register of bank *b* reads slot *b* xor 3.

========================= ===== ====== ==============================================================
Port (at ``sf_xbar``)     Dir   Width  Function
========================= ===== ====== ==============================================================
``offer_out_tag``         out   248    tag of each far offer, slot *s* in slice *s*
``offer_out_opcode``      out   24     opcode
``offer_out_source``      out   40     source cluster
``offer_out_txn``         out   96     transaction ID
``offer_in_*``            in    \-     ``offer_out_*`` of the same slot, through the top
``failover_out_tag``      out   124    tag of the failover read of each table, table *b* in slice *b*
``failover_out_opcode``   out   12     opcode
``failover_out_source``   out   20     source cluster
``failover_out_port``     out   8      response port of the answer
``failover_out_txn``      out   48     transaction ID of the answer
``failover_out_size``     out   4      the answer holds two answer slots
``failover_in_*``         in    \-     ``failover_out_*`` of the same slot, through the top
========================= ===== ====== ==============================================================

``offer_out_*`` comes straight from the queues' offer registers. ``failover_out_*`` comes from registers that hold the payload of the oldest failover waiting in the table. They are loaded at each edge from the entry that is the oldest after that edge, so they show the same payload in the same cycles as a selection from the entry registers would.
