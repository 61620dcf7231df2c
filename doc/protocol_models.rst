Protocol models
===============

The write ordering of Barcoo-SF is checked by two Murphi models before its RTL is written. The message model (``model/sf_messages.m``) follows the messages that serve one entry word and its mirror copy, with errors, failover and the CFG barrier. The pipeline model (``model/sf_pipeline.m``) follows the crossbar and two banks cycle by cycle, with the write-ordering table (WOT), the bank slots and the response buffers. Both are checked with Rumur. ``make model`` generates each verifier, compiles it with ``gcc -O2 -mcx16 -pthread``, runs it on 2 threads under a 300 s limit, and fails if either verifier reports an error, an unreached cover or runs past the limit. Its outputs are placed in ``build/model/``. The target is not part of CI.

Message model
-------------

Contents
~~~~~~~~

Ports 0 and 1 send requests for one line, whose entry lives in one way of one set of a bank. The primary copy is in that bank and the mirror copy in the diagonal bank. The line's sharer vector has two clusters, one per port. Each port loads its requests in the first state, so every opcode sequence is checked from the start, and the crossbar may then grant them at any time. Port 0 sends three requests, each a LOOKUP, READ_SHARED, READ_UNIQUE, EVICT, a CFG read, or a CFG write of INJECT (primary, mirror or both copies, one or two bits). Port 1 sends two coherent requests. This gives 21,296 start states.

The crossbar grants a request only while no WOT entry holds its set and, on port 0, while no CFG packet is open. It sends lookup, failover and write commands, error events and CFG packets to the banks and the top over one ordered channel (4 deep), and takes bank results from one channel per bank (2 deep). A result is expected only by the WOT entry that waits for it, a CFG answer only while a CFG packet is open, and an answer only for the oldest open request of its port. Any other message is an error.

Checks
~~~~~~

=================================== ==========================================================================
Check                               Failing condition
=================================== ==========================================================================
serial order                        an answer differs from the one that a serial execution in the order of the lookup reads gives, where a line that is uncorrectable in both copies answers *uncorrectable* with every sharer bit set
stale read                          a lookup or failover read finds a readable word older than the last update of the line
mirror order                        a mirror write carries a newer update than the primary copy holds, or the mirror copy is ever newer than the primary
uncorrectable word                  a write carries a word that was built from a word that decoded as uncorrectable
answer order                        an answer arrives for a request that is not the oldest open request of its port
CFG barrier                         a CFG packet takes effect while an older port 0 request has not answered, has a write or an error event in flight; or a port 0 request reads the SRAM before an older CFG packet has taken effect; or an injection damages a write of a port 0 request older than its CFG packet
deadlock                            a state with no enabled rule before every request has answered and the WOT and channels are empty
=================================== ==========================================================================

Left out
~~~~~~~~

Ways, tags, replacement and evictions, since one way holds one line. The request window, since one bank keeps each port in order. Timing, credits, the response buffers, way-disable masks, the slice enable, illegal requests and reset. The error log is reduced to the arrival of each event. Errors arise only through INJECT, on the next write to the armed copies.

Pipeline model
--------------

Contents
~~~~~~~~

Banks 0 and 1 stand for a bank and its diagonal bank, and each holds the mirror rows of the other. Lines (0,0) and (0,1) are two sets of bank 0 and line (1,0) is a set of bank 1. Port 0 sends two requests and port 1 one, each a LOOKUP or a READ_SHARED to one of the three lines, and each port may hold back its next request in any cycle. The primary copy of line (0,0) starts clean, corrected or uncorrectable, and its mirror copy uncorrectable only when the primary is. The primary copy of line (1,0) starts clean or uncorrectable. This gives 1,728 start states. One rule is one clock edge.

=============================== ============ ===================================================================
Item                            In the model Design
=============================== ============ ===================================================================
WOT entries per bank            2            8, cut down so that a bank's table fills with two requests
response buffer per port        5 flits      16 flits
reservation limit               1            8, scaled so that the limit plus two flits from each of the two arbiters equals the buffer
response credits per port       2            8
request window                  whole queue  4 entries, and a port has at most two requests in the model
bank latency                    4 cycles     4 cycles (``BANK_LATENCY``)
=============================== ============ ===================================================================

Each cycle, each bank slot goes to a failover read of its mirror rows, else to a WOT write (mirror writes before primary writes), else to a lookup granted by the bank's arbiter. A port is a candidate for a bank with its oldest queued request for that bank, and it is eligible while its registered reservation count is at most the limit, the request's set has no live entry in the bank's table and the table has a free entry. When both ports are eligible, either may win. A grant reserves two flits for READ_SHARED and one for LOOKUP. Reads take the SRAM in the cycle after the command, and the result is registered 4 cycles after the command. The crossbar registers a result in the WOT in the next cycle, and answers, retires the entry or turns it into a failover read or a write. The modeled READ_SHARED always answers two flits (an allocation that evicts), except an *uncorrectable* answer, which frees its unused flit. A port sends one flit a cycle while it holds a credit, and the mesh stop returns credits in any later cycle.

Checks and covers
~~~~~~~~~~~~~~~~~

=================================== ==========================================================================
Check                               Failing condition
=================================== ==========================================================================
mirror order                        a mirror write reaches its bank in the same cycle as its primary write or before it, or a mirror copy is ever newer than its primary
stale read                          a lookup or failover read finds a readable word older than the last update of its line, that is, a later request read before an earlier request's writes were issued
WOT overflow                        a grant finds no free entry, or a result finds no entry waiting for it
answer lost                         a response buffer overflows, a flit is buffered without a reservation, or a request is answered twice
answer order                        an answer leaves before the answer of an older request of the same port to the same set
deadlock                            a state from which every clock edge leads back to the same state while work is left (the finished traffic restarts on clean storage, so that the end of a run is not taken for a deadlock)
=================================== ==========================================================================

Four covers must be reached, or the run fails: a lookup writeback held in the WOT while a failover read takes its bank slot and a younger modifying request to the same set waits (the design review's lookup-writeback case, R3), a full table with a request waiting for its bank, a port held back by its reservation count, and a failover read and a mirror write pending for one bank.

Left out
~~~~~~~~

Entry data, which is reduced to an update count per copy. CFG packets and the barrier, which the message model covers. READ_UNIQUE and EVICT, which use the same bank cycles as READ_SHARED, and EVICT's one-flit reservation, which LOOKUP already exercises. The request port register, the 8-entry queues and request credits, so latency is not counted. Banks 2 and 3, illegal, disabled and configuration answers, injection, errors that arise during the run, corrected mirror words and reset.

Design rules
------------

The models need these rules, which the RTL must follow.

1. Every bank takes a command in the cycle after the crossbar registers it, over paths of equal length. Commands therefore reach the SRAMs in issue order, and a mirror write issued in a later cycle than its primary write also lands later.
2. A request is placed in the serial order at its primary lookup read. A failover answer belongs to that place, because the set is held until the request's last write issues.
3. A result carries an update only when the entry changes. Otherwise a corrected primary word is written back, or after a failover the primary way is repaired from the readable mirror word. An update after a failover goes to both copies.
4. The crossbar's error events and CFG packets reach the top in the order in which the crossbar sends them, so an error event is logged before a younger CFG packet reads the log. The crossbar registers ``err_valid`` and ``cfg_req_valid`` at the same depth, and the log takes an event in the cycle in which it samples ``err_valid``.
5. An armed injection damages the next write to the chosen rows, whichever port sent it. A port 1 write can take an injection armed by a port 0 CFG packet.
6. A way that is uncorrectable in both copies is never rewritten. Every later miss in its set answers *uncorrectable* until reset.
7. The crossbar registers a result in the WOT at edge 8. A failover read is issued at edge 9, a primary write at edge 9 at the earliest, and the mirror write at the earliest in the cycle after its primary write.
8. The arbiter reads the registered WOT. An entry that retires at edge *n* frees its set and its place in the table for a grant at edge *n* + 1, and there is no bypass.
9. WOT writes for one bank slot are taken mirror writes first, then primary writes, each in table order. Any order is safe because each entry holds its set, and mirror writes first free entries sooner.
10. A port's candidate for a bank is its oldest queued request for that bank. When that request's set is busy, the port waits for that bank, so requests of one port to one bank are granted in order.
11. Answers enter a port's response buffer in the order of their results, failover answers first. The first flit of an *evicted* answer leaves only while two credits are held, so that the second flit follows in the next cycle.
12. A reservation is released by one flit when a flit leaves the port, and by the unused flit at the result.

Results
-------

Both models pass as written. The figures are from ``make model`` with Rumur 2025.02.02 on 2 threads.

=========== ============ =========== ============= ========= ===============================
Model       Start states States      Rules fired   Run time  Result
=========== ============ =========== ============= ========= ===============================
messages    21,296       4,448,016   7,107,353     20 s      no error, 5 covers reached
pipeline    1,728        1,692,028   5,426,525     71 s      no error, 4 covers reached
=========== ============ =========== ============= ========= ===============================

Each model was also run with a fault put into a copy of it, to see that the checks catch it. The faulty copies are not kept.

=========== ====================================================== ================================================= =========== =====
Model       Fault put in                                           Reported                                          States      Steps
=========== ====================================================== ================================================= =========== =====
messages    a LOOKUP does not hold its set                         mirror write ahead of its primary                 4,896,185   24
messages    a CFG packet leaves without waiting for older requests CFG packet took effect before an older port 0     215,600     4
                                                                   request finished
messages    a failover answers from a mirror word that decoded     answer differs from the serial order              2,770,116   15
            as uncorrectable
pipeline    a LOOKUP does not hold its set                         mirror never ahead of its primary                 595,939     11
pipeline    an entry with nothing to write does not retire         deadlock                                          266,488     8
pipeline    answers must leave in order per port and bank, as      answer overtook an older answer to the same bank  194,925     8
            the interface specification states
=========== ====================================================== ================================================= =========== =====

Fault in the plan: answer order after a failover
------------------------------------------------

The interface specification (section Ordering) states that answers to requests from one port to the same bank leave in the order in which the requests arrived. The plan breaks this rule whenever a request fails over. In the failing trace, port 0 sends LOOKUP A (bank 0, set 0, primary copy uncorrectable, mirror clean) and one cycle later LOOKUP B (bank 0, set 1, clean). The sets differ, so the arbiter grants B in the cycle after A. B's result is answered in 9 cycles, while A's result turns into a failover read that is answered in 15, so B's answer leaves port 0 five cycles before A's. Nothing in the request window or the WOT prevents this, because A has left the queue and holds only its own set.

The proposed fix is to the specification, not to the RTL. Requests from one port to the same set are answered in arrival order, which the WOT already ensures and the model checks. Answers to other sets of the same bank leave in the order of their results, so an answer from the mirror copy can leave after the answers of younger requests to other sets. The home agent matches answers by transaction ID, and two requests for one line always share a set. Keeping the stated order in hardware would need an order record per port and bank, and would hold every younger answer to that bank in the response buffer for up to 6 cycles behind each failover, which stalls that port's grants for as long. The model runs with ``STRICT_BANK_ORDER`` false, and setting it to true reproduces the trace.

Bench cases
-----------

Each counterexample is a testbench case. Lines are named by bank and set, and "damaged" means an INJECT written before the line's allocating write. In every case each request must get exactly one answer.

=============================== ===================================================================== ==================================================================
Case                            Stimulus                                                              Expected outcome
=============================== ===================================================================== ==================================================================
failover_answer_order           Line A (bank 0, set 0) allocated with its primary damaged by two      Both answers are correct hits. B's answer leaves about 5 cycles
                                bits, mirror clean. Line B (bank 0, set 1) allocated clean. Port 0    before A's, A's comes from the mirror within 20 cycles, the
                                sends LOOKUP A and, in the next cycle, LOOKUP B.                      primary of A is repaired, and the failover count rises by 1.
                                                                                                      Fails under the current Ordering section.
lookup_writeback_failover       Line A (bank 0, set s) allocated with a one-bit error in its primary. READ_SHARED A is not granted before the LOOKUP's writeback has
                                Line C (bank 3) allocated with its primary damaged by two bits.       issued, and answers the corrected sharers. Afterwards the primary
                                In one cycle port 0 sends LOOKUP A and port 1 sends LOOKUP C, and in  and mirror of A both hold the READ_SHARED's update (read the mirror
                                the next cycle port 0 sends READ_SHARED A from another cluster.       through a failover after damaging the primary by two bits). The
                                                                                                      corrected and failover counts each rise by 1.
cfg_read_after_lookup           Line A allocated with a one-bit error in its primary. Port 0 sends    The CFG answer shows the corrected count raised by 1, and the
                                LOOKUP A and, in the next cycle, a CFG read of ERROR_COUNT.           CFG answer leaves after the LOOKUP's answer.
both_copies_uncorrectable       CFG write of INJECT for both copies with two bits. READ_SHARED A      READ_SHARED A is answered *allocated*. LOOKUP A is answered
                                from port 1 allocates line A. Then LOOKUP A from port 1.              *uncorrectable* with every sharer bit set, nothing is allocated,
                                                                                                      the uncorrectable count rises by 1 and ``err_irq`` rises when
                                                                                                      enabled. Every later miss in that set answers the same.
evict_miss_flood                Back-to-back EVICTs that miss, more than 8 to one bank's sets, then   Every EVICT answers *miss*, and the later requests are answered
                                traffic to the same sets.                                             with no stall beyond the usual contention.
=============================== ===================================================================== ==================================================================
