Protocol models
===============

The replacement, write ordering and failover rules of Barcoo-SF are checked by two Murphi models before the RTL is written. The message model (``model/sf_messages.m``) follows the messages between the home agents, the crossbar and the banks for two sets of one bank, with the victim table, VICTIM_DONE, *retry* answers and failover. The pipeline model (``model/sf_pipeline.m``) follows the crossbar and two diagonal banks cycle by cycle, with the write-ordering table (WOT), the write buffers, the mirror link, the answer slots and the victim tables.

Both are checked with Rumur. ``make model`` generates each verifier, compiles it with ``gcc -O2 -mcx16 -pthread``, runs it on 4 threads under a 300 s limit, and fails if a verifier reports an error, leaves a cover unreached or runs past the limit. It then builds two broken copies (below) and fails unless each reports its expected error. Outputs are placed in ``build/model/``. The target is not part of CI.

Message model
-------------

Contents
~~~~~~~~

The bank has two sets of one way each. Lines 0 and 1 map to set 0 and lines 2 and 3 to set 1, so that one allocation replaces the other line of its set. The primary copy of each set is in the bank and the mirror copy in the diagonal bank. The victim table has one entry, which is the smallest size at which a failover allocation and a normal replacement compete for it. The WOT has two entries.

Clusters 0 and 1 hold the lines in their caches (invalid, shared or unique). Cluster *c* sends on port *c*, and its home agent works as follows.

- It keeps at most one request open per line, and opens one only when the cluster's state allows it: READ_SHARED or READ_UNIQUE from invalid, READ_UNIQUE or EVICT from shared, EVICT from unique. The cluster drops its copy when it sends EVICT.
- On a hit answer it downgrades or invalidates the other sharers named in the answer and then gives the line to the cluster, as one step. On *allocated* or *evicted* the cluster becomes the unique owner.
- On *evicted* it starts a victim job. The job invalidates each old sharer named in the answer, one step per cluster, and then sends VICTIM_DONE on the agent's own port.
- On *retry* it keeps the request open and sends it again once a victim entry has been freed.

Cluster 0 sends one request and cluster 1 two, not counting requests sent again after *retry*. Each set starts with one resident line, owned by cluster 0, by cluster 1 or shared by both, and the primary copy of set 0 starts clean or uncorrectable. This gives 18 start states.

The crossbar grants the oldest request of a port when a WOT entry is free and no entry holds its set. Commands reach each bank over one ordered channel. The primary bank serves the lookup: it compares the victim table, computes the result, loads the word into its write buffer entry and the answer into the port's answer channel. A lookup that goes to failover sends a failover read to the mirror bank, whose result returns over the mirror link into the primary bank's buffer, answers and victim table. The crossbar then issues the primary write and the send, the primary bank puts the word on the mirror link, and the crossbar issues the mirror write with the word from the link register, which stands in the top. Answers reach the agents in any order. Every receiver checks that its state expects the message, and any other message is an error.

Checks
~~~~~~

=================================== ==========================================================================
Check                               Failing condition
=================================== ==========================================================================
no line has two owners              a cluster holds a line as unique owner while another cluster holds it
serial order                        an answer (status, sharers, victim line) differs from the one that a serial execution in the order of the lookup reads gives, with the victim table and its reservations as part of the state
stale read                          a lookup or failover read finds a word older than the last update of its set
mirror order                        a mirror write carries a newer word than the primary copy holds, or the mirror copy is ever newer than the primary
write buffer                        a buffer entry is loaded while its word waits, or a primary write or send finds its entry empty
victim table                        a failover result finds no entry reserved for it, or a reserved entry has no failover waiting
unexpected message                  a result, failover result, mirror word or answer arrives for an entry or request that does not wait for it, or a line is replaced again while its old sharers are being invalidated
deadlock                            a state with no enabled rule before every request has had an answer other than *retry*, every victim job has finished and every channel is empty
=================================== ==========================================================================

Because a request answered *retry* is sent again only after a victim entry has been freed, and entries are freed only by VICTIM_DONE or by a failover result, the graph of states has no loop of *retry* answers. A state in which nothing can happen before the work is done is therefore a deadlock, and the deadlock check shows that every request is eventually answered other than *retry* once its victim is done, and that *retry* answers drain the queues with the table full.

Four covers must be reached: an allocation answered *retry* with the table full, a request answered *retry* while its line is a victim, a failover holding the victim entry while the other set allocates, and a victim invalidation under way while a request for that line waits.

Decisions
~~~~~~~~~

- A request is placed in the serial order at its primary lookup read. A failover answer belongs to that place, because the set is held until the last write of the request has been issued.
- The reference follows the victim table rules of the partition interfaces: a READ_SHARED or READ_UNIQUE whose primary copy is uncorrectable is answered *retry* when no victim entry is free, and holds an entry from its lookup until its failover result arrives. The interface specification does not yet say so (see the counterexamples).
- A home agent invalidates an old sharer of a victim only when no request of that line is open, that is, after the answer of a request sent before the replacement has arrived (see the counterexamples).
- The WOT entry of an update retires when the crossbar issues the mirror write of the word in the link register. The model has no timing, so an earlier retirement would let a younger failover read overtake the mirror word. The pipeline model shows that the design can retire the entry at the send.

Left out
~~~~~~~~

Ways beyond one, the replacement pointer and way-disable masks, since one way makes every allocation into a valid set a replacement. LOOKUP, which changes no state, and illegal, disabled and configuration requests. CFG packets, the barrier on port 0 and error injection, which the first plan's message model checked and which the second plan does not change. Correctable errors and copies that are uncorrectable in both banks, so an error is only the uncorrectable primary of set 0 at the start. Timing, credits and answer slots, which the pipeline model covers, and the order of answers at a port, since answers reach the agents in any order. Reset.

Pipeline model
--------------

Contents
~~~~~~~~

Banks 0 and 1 stand for a bank and its diagonal bank, and each holds the mirror rows of the other. Lines (0,0) and (0,1) are two sets of bank 0 and line (1,0) is a set of bank 1. Port 0 sends two requests and port 1 one, each a LOOKUP or a READ_SHARED to one of the three lines, and each port may hold back its next request in any cycle. The primary copy of line (0,0) starts clean, corrected or uncorrectable, and its mirror copy uncorrectable only when the primary is. The primary copy of line (1,0) starts clean or uncorrectable. This gives 1,728 start states. One rule is one clock edge.

A READ_SHARED always allocates into a full set, so its answer is *evicted* (two flits) and it needs a victim entry, or it is answered *retry* (one flit). A LOOKUP answers one flit. The home agent's VICTIM_DONE is an event that, in any cycle after the *evicted* answer has left its port, frees the victim entries of answered evictions.

=============================== ============ ===================================================================
Item                            In the model Design
=============================== ============ ===================================================================
WOT entries per bank            2            8
write buffer entries per bank   2            8, one per WOT entry
answer slots per bank and port  2            4, so that one *evicted* answer fills them
victim entries per bank         1            4
response credits per port       2            8
request window                  whole queue  4 entries, and a port has at most two requests in the model
bank latency                    4 cycles     4 cycles (``BANK_LATENCY``)
=============================== ============ ===================================================================

Each bank cycle goes, in this order, to a mirror write reserved two cycles earlier, a failover read of the diagonal bank's table, a primary write of the bank's own table, or a lookup granted by the bank's arbiter. A port is a candidate for a bank with its oldest queued request for that bank, and it is eligible while the bank's table has a free entry, the request's set has no live entry and its reservation fits the bank's answer slots for the port. When both ports are eligible, either may win.

The timing follows the partition interfaces. A command registered at edge *n* reads or writes the SRAM at *n* + 1, and at *n* + 4 the bank registers its result and, in the same edge, its word into the write buffer, its answer into the slots and its victim entry. The crossbar registers the result at *n* + 5 and issues from *n* + 6. A failover read registers its result at *c* + 4 on its mirror output, the link register takes it at *c* + 5, and the primary bank loads word, answer and victim entry at *c* + 6. A send at edge *j* puts the buffer word on the mirror output at *j* + 1, the link register holds it at *j* + 2, when the crossbar issues the mirror write reserved at *j*, and the diagonal bank writes it at *j* + 3. The crossbar issues a send only after the edge of the entry's primary write, never at *c* + 3 after a failover read to that bank at *c*, and not while a failover read of the bank's own table waits to issue. The crossbar takes one head answer per port a cycle while the port holds credits for all its flits, the bank removes the head one edge later, and the crossbar does not take from that bank and port in that edge. The response switch takes bank 0 first when both banks hold an answer for a port, which the round robin also does at some point.

Checks and covers
~~~~~~~~~~~~~~~~~

=================================== ==========================================================================
Check                               Failing condition
=================================== ==========================================================================
mirror order                        a mirror write reaches its SRAM in the same cycle as its primary write or before it, or a mirror copy is ever newer than its primary
mirror link                         a failover result and a sent word meet on one mirror output, or a mirror write finds another entry's word in the link register
write buffer (R14)                  an entry is loaded while its word waits for its primary write or its send, or a primary write or send finds no word of its request
stale read                          a lookup or failover read finds a readable word older than the last update of its line
answer slots (R12)                  an answer arrives with no slot free, the slots hold more than is reserved, an answer is taken twice or for a request not granted
answer order                        an answer leaves before the answer of an older request of the same port to the same set
victim table (R13)                  a failover result that replaced a line finds no victim entry reserved or free
failover wait                       a failover read waits more than two cycles for its bank cycle
WOT                                 a grant finds no free entry, or a result finds no entry waiting for it
deadlock                            a state from which every clock edge leads back to the same state while work is left (the finished traffic restarts on clean storage, so that the end of a run is not taken for a deadlock)
=================================== ==========================================================================

Six covers must be reached: a failover result on the link while the primary bank writes another entry, a send held back by a failover read in flight, a failover reservation holding the victim table while another request of the bank waits to allocate, a port held back by its answer slots, a stale head skipped, and a failover read waiting behind a reserved mirror write.

Decisions
~~~~~~~~~

- An update's WOT entry retires at the edge of its send, because the mirror write is then reserved and nothing can delay it. The buffer word is read one edge later, and a new grant of that entry writes the buffer no earlier than four edges later, so the model finds no overwrite.
- The crossbar acts on a bank result one edge after the bank registered it. A first version of the model acted on it in the same edge, and the primary write of a failover then read its buffer entry one edge before the link loaded it. The crossbar's result register gives the *n* + 6 rule of the partition interfaces.
- The crossbar issues no send from a bank while a failover read of that bank's table waits to issue. The partition interfaces state only that a failover read waits for at most the two cycles reserved before its failover was known. Without this hold, a table of 8 entries can reserve the mirror bank's cycles with one send after another. With two WOT entries the model cannot show it, and it runs without an error with the hold removed.
- VICTIM_DONE is not a request in this model. Its lookup uses a bank cycle like a LOOKUP, and the message model follows its effect on ownership.

Left out
~~~~~~~~

Entry data, which is reduced to an update count per copy. READ_UNIQUE and EVICT, which use the same bank cycles as READ_SHARED and LOOKUP. Allocations into an invalid way and READ_SHARED hits, so every READ_SHARED that writes also takes a victim entry. CFG packets and the barrier, injection during the run and errors in both copies of the mirror's own lines, corrected mirror words, the request port register, the 8-entry queues and request credits, so latency is not counted. Banks 2 and 3, illegal, disabled and configuration answers, and reset.

Results
-------

The figures are from ``make model`` with Rumur 2025.02.02 on 4 threads. The two models take 4 min 16 s of run time together, and the whole target with compilation and the broken copies 5 min 37 s.

=========== ============ =========== ============= ========= ===============================
Model       Start states States      Rules fired   Run time  Result
=========== ============ =========== ============= ========= ===============================
messages    18           21,468,999  79,286,670    115 s     no error, 4 covers reached
pipeline    1,728        4,401,637   19,474,700    141 s     no error, 6 covers reached
=========== ============ =========== ============= ========= ===============================

Each model was also run with a rule broken in a copy, to see that its checks catch it. ``make model`` runs the two marked copies as negative tests. The others were run by hand with the model's switch changed, and are not kept.

=========== ============================================================= ====================================================== =========== =====
Model       Rule broken                                                   Reported                                               States      Steps
=========== ============================================================= ====================================================== =========== =====
messages    victim table switched off (``make model``)                    no line has two owners                                 801,048     12
messages    failover allocation reserves no victim entry                  answer differs from the serial order                   28,017      6
messages    the same, with the reference checks removed                   no line has two owners                                 17,490,876  27
messages    agent invalidates a victim's sharer before its open answer    no line has two owners                                 12,876,231  26
messages    reference follows the interface specification word for word   answer differs from the serial order                   30,817      6
pipeline    send issued while the primary write waits (``make model``)    mirror row written before its primary write            881,386     11
pipeline    send allowed at *c* + 3 after a failover read at *c*          failover result and a send meet on the mirror link     823,940     12
pipeline    failover word kept in the mirror bank's buffer entry          write buffer entry overwritten while its word waits    1,312,053   14
pipeline    failover allocation reserves no victim entry                  failover replaced a line with no victim entry          1,360,111   14
pipeline    stale answer head not skipped                                 answer taken twice or for a request not granted        201,663     8
=========== ============================================================= ====================================================== =========== =====

Counterexamples
---------------

Replacement race of the first plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the victim table switched off, cluster 1 owns line 2 and sends READ_SHARED 3, which replaces line 2 and is answered *evicted* with sharers {1}. Before that answer reaches its agent, cluster 0's READ_SHARED 2 is served as a miss and allocates line 2 (replacing line 3), and cluster 0 becomes unique owner while cluster 1 still holds line 2. This is the race that the first plan left open. The victim table closes it: READ_SHARED 2 is answered *retry* until VICTIM_DONE 2 has been served. Bench case ``model_replacement_race``.

Failover allocation without a reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cluster 0 owns line 0, whose primary copy is uncorrectable, and cluster 1 owns line 2. Cluster 0's READ_SHARED 1 goes to failover. Cluster 1's READ_SHARED 3 replaces line 2 and takes the only victim entry, and cluster 1 invalidates itself and sends VICTIM_DONE 2. The failover result replaces line 0 with no entry free, so line 0 is not held. Once VICTIM_DONE 2 is served, cluster 1's READ_SHARED 0 misses and allocates, and cluster 1 owns line 0 while cluster 0 still holds it. This is design review R13, and the reservation in the partition interfaces fixes it. Bench case ``model_failover_victim_reserve``.

Retry of a failover that would hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reference written from the interface specification's Victims section, the model fails in six steps. Cluster 1 owns line 2, and cluster 0 owns line 0, whose primary copy is uncorrectable. Cluster 0's READ_SHARED 3 replaces line 2 and takes the only victim entry. Cluster 1's READ_SHARED 0 then needs the mirror, and the bank answers *retry* because it must reserve an entry before the mirror read shows that line 0 is resident. The interface specification lists *retry* only for a line in the table and for an allocating miss that must replace a valid entry, so a serial execution answers *hit unique* with sharers {0}. The same happens to a normal allocation in another set that is answered *retry* because a failover holds the last entry, when that failover then hits.

The design is kept, because the victim is not known before the mirror read and a reservation after it would reopen R13. The interface specification's Victims section needs these rules, which the model's reference follows:

- A READ_SHARED or READ_UNIQUE whose primary copy must be served from the mirror is answered *retry*, without failover and without an error event, while every victim entry of its bank is in use, whatever the mirror copy holds.
- Such a request holds a victim entry of its bank from its lookup until its failover answer, and the entry counts as in use in that time. It is released when the answer replaced no line.

Bench case ``model_failover_retry_full_table``.

Victim invalidation ahead of an open answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cluster 1 owns line 2. Cluster 0's READ_UNIQUE 2 is served (*hit unique*, sharers {1}), and the entry now names cluster 0, but its answer is still on its way to port 0. Cluster 1's READ_SHARED 3 replaces line 2 and its *evicted* answer names cluster 0. Port 1's agent invalidates cluster 0, which does not hold line 2 yet, and sends VICTIM_DONE 2. The READ_UNIQUE answer then arrives and cluster 0 takes line 2. After VICTIM_DONE 2, cluster 1's READ_SHARED 2 allocates, and clusters 0 and 1 are both unique owners.

The slice's answers are those of the serial order, so the fix is a rule for the agents, which the interface specification's Victims section needs: a cluster named in an *evicted* answer whose own request for the victim line is still open is invalidated only after that request's answer has arrived, and VICTIM_DONE waits for it. The model's agents follow this rule. Bench case ``model_victim_invalidate_before_answer``, in which the bench's agent model must follow the rule and its ownership check must fail without it.

Bench cases
-----------

Each counterexample is a testbench case, described as requests and events at the slice's ports in ``tests/cases/``, and run as a task of the same name in the bench's victim run (``+test=eviction,victim``). Every request must get exactly one answer.

========================================= ====================================================================
Case                                      What it shows
========================================= ====================================================================
``model_replacement_race``                a replaced line is answered *retry* until its VICTIM_DONE
``model_failover_victim_reserve``         a failover allocation and a normal replacement compete for the last
                                          victim entry, and neither victim is lost
``model_failover_retry_full_table``       a READ_SHARED that needs the mirror is answered *retry* while the
                                          victim table is full, and a LOOKUP still fails over
``model_victim_invalidate_before_answer`` an agent waits for an open answer before it counts a sharer of a
                                          victim as invalidated
========================================= ====================================================================

The first plan's models found the answer order after a failover, which the interface specification now allows, and the lookup writeback held behind a failover read (design review R3), which the pipeline model still covers through its stale read check. Their bench cases (a failover answer leaving after a younger answer to another set, a LOOKUP's writeback with a failover between it and a younger READ_SHARED, a CFG read right after a corrected lookup, a line uncorrectable in both copies, and a flood of EVICTs that miss) remain valid for the second plan.
