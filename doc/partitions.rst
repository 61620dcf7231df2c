Partition interfaces
====================

The slice is built from three levels: the top (``barcoo_sf``), one crossbar partition (``sf_xbar``, instance ``u_xbar``) and four copies of the bank partition (``sf_bank``, instances ``u_bank0`` to ``u_bank3``). Every partition output is driven by a flip-flop, and every partition input reaches a flip-flop or an SRAM pin within the same cycle. Buses that serve several ports or banks are flat vectors, with port or bank *i* in slice *i* (for example ``port_req_flit[64*i +: 64]``). ``W`` is ``WAYS`` from ``sf_pkg``.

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

A command registered on ``cmd_*`` at edge *n* is taken by the bank (its SRAMs and its command register) at edge *n* + 1, and its result is registered on ``res_*`` at edge *n* + 4 (``BANK_LATENCY``). The bank never stalls.

======================= ===== ====== =============================================================
Port (at ``sf_bank``)   Dir   Width  Function
======================= ===== ====== =============================================================
``cmd_valid``           in    1      a command this cycle
``cmd_kind``            in    2      0 lookup of own row, 1 failover read of a mirror row, 2 write
``cmd_row``             in    8      SRAM row: the set, plus 128 for a mirror row
``cmd_way``             in    4      way to write
``cmd_write_data``      in    64     encoded word to write
``cmd_opcode``          in    2      LOOKUP, READ_SHARED, READ_UNIQUE or EVICT
``cmd_source``          in    5      source cluster
``cmd_tag``             in    31     tag to compare
``cmd_way_enable``      in    W      enabled ways of the primary bank
``cmd_pointer``         in    4      round-robin replacement pointer of the primary bank
``cmd_primary_bad``     in    W      failover: ways uncorrectable in the primary
``res_valid``           out   1      result of a lookup or failover read
``res_hit``             out   1      a readable way matched the tag
``res_state``           out   2      state of the hit entry before the request
``res_sharers``         out   24     sharers of the hit entry before the request, or of the victim
``res_allocated``       out   1      the miss allocated a way
``res_evicted``         out   1      the allocation replaced a valid entry
``res_victim_tag``      out   31     tag of the replaced entry
``res_way``             out   4      way hit or allocated
``res_bad``             out   W      ways that decoded as uncorrectable
``res_failover``        out   1      lookup: no hit and some way uncorrectable
``res_uncorrectable``   out   1      failover: no hit and some way uncorrectable in both copies
``res_corrected``       out   1      some way was corrected
``res_corrected_way``   out   4      lowest corrected way
``res_write_valid``     out   1      the result carries a word to write
``res_write_mirror``    out   1      the word is an update, to be written to the mirror copy too
``res_write_way``       out   4      way of the word
``res_write_data``      out   64     encoded word
``res_init_done``       out   1      the initialization sweep has ended
``cfg_inject_load``     in    1      an INJECT write: reload both armed flags from the two inputs below
``cfg_inject_own``      in    1      arm injection for the next write to rows 0 to 127
``cfg_inject_mirror``   in    1      arm injection for the next write to rows 128 to 255
``cfg_inject_position`` in    12     two bit positions, first in [5:0]
``cfg_inject_double``   in    1      flip the second position as well
======================= ===== ====== =============================================================

Every INJECT write gives one ``cfg_inject_load`` pulse to every bank, with ``cfg_inject_own`` and ``cfg_inject_mirror`` set for the copies that it arms in that bank. The bank then keeps the positions of an armed copy, and the armed injection is used by the next write to those rows.
