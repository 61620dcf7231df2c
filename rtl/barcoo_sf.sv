module barcoo_sf
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req0_valid,
  input  logic [REQ_WIDTH-1:0] req0_flit,
  output logic                 req0_credit,
  input  logic                 req1_valid,
  input  logic [REQ_WIDTH-1:0] req1_flit,
  output logic                 req1_credit,
  input  logic                 req2_valid,
  input  logic [REQ_WIDTH-1:0] req2_flit,
  output logic                 req2_credit,
  input  logic                 req3_valid,
  input  logic [REQ_WIDTH-1:0] req3_flit,
  output logic                 req3_credit,
  output logic                 rsp0_valid,
  output logic [RSP_WIDTH-1:0] rsp0_flit,
  input  logic                 rsp0_credit,
  output logic                 rsp1_valid,
  output logic [RSP_WIDTH-1:0] rsp1_flit,
  input  logic                 rsp1_credit,
  output logic                 rsp2_valid,
  output logic [RSP_WIDTH-1:0] rsp2_flit,
  input  logic                 rsp2_credit,
  output logic                 rsp3_valid,
  output logic [RSP_WIDTH-1:0] rsp3_flit,
  input  logic                 rsp3_credit,
  output logic                 err_irq,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  logic                        core_rst_n;
  logic                        port_rst_n;

  logic [PORTS-1:0]            port_req_valid;
  logic [PORTS*REQ_WIDTH-1:0]  port_req_flit;
  logic [PORTS-1:0]            port_req_credit;
  logic [PORTS-1:0]            port_rsp_valid;
  logic [PORTS*RSP_WIDTH-1:0]  port_rsp_flit;
  logic [PORTS-1:0]            port_rsp_credit;

  logic                        cfg_enable;
  logic [BANKS*WAYS-1:0]       cfg_way_disable;
  logic                        cfg_req_valid;
  logic                        cfg_req_write;
  logic [3:0]                  cfg_req_index;
  logic [23:0]                 cfg_req_data;
  logic                        cfg_rsp_valid;
  logic [23:0]                 cfg_rsp_data;
  logic                        cfg_inject_load;
  logic [BANKS-1:0]            cfg_inject_own;
  logic [BANKS-1:0]            cfg_inject_mirror;
  logic [11:0]                 cfg_inject_position;
  logic                        cfg_inject_double;

  logic                        err_valid;
  logic [1:0]                  err_kind;
  logic [1:0]                  err_bank;
  logic [7:0]                  err_row;
  logic [3:0]                  err_way;
  logic [BANKS-1:0]            err_corrected;
  logic                        err_failover;
  logic                        err_uncorrectable;

  logic [BANKS-1:0]                 cmd_valid;
  logic [BANKS*2-1:0]               cmd_kind;
  logic [BANKS*8-1:0]               cmd_row;
  logic [BANKS*3-1:0]               cmd_entry;
  logic [BANKS*3-1:0]               cmd_opcode;
  logic [BANKS*5-1:0]               cmd_source;
  logic [BANKS*TAG_WIDTH-1:0]       cmd_tag;
  logic [BANKS*2-1:0]               cmd_bank;
  logic [BANKS*2-1:0]               cmd_port;
  logic [BANKS*TXN_WIDTH-1:0]       cmd_txn;
  logic [BANKS-1:0]                 cmd_size;
  logic [BANKS*WAYS-1:0]            cmd_way_enable;
  logic [BANKS*WAY_BITS-1:0]        cmd_pointer;
  logic [BANKS*WAYS-1:0]            cmd_primary_bad;
  logic [BANKS-1:0]                 cmd_send_valid;
  logic [BANKS*3-1:0]               cmd_send_entry;
  logic [BANKS*PORTS-1:0]           cmd_answer_take;

  logic [BANKS-1:0]                 res_valid;
  logic [BANKS-1:0]                 res_mirror;
  logic [BANKS*3-1:0]               res_entry;
  logic [BANKS-1:0]                 res_failover;
  logic [BANKS*WAYS-1:0]            res_bad;
  logic [BANKS-1:0]                 res_uncorrectable;
  logic [BANKS-1:0]                 res_corrected;
  logic [BANKS*WAY_BITS-1:0]        res_corrected_way;
  logic [BANKS-1:0]                 res_write_valid;
  logic [BANKS-1:0]                 res_write_mirror;
  logic [BANKS-1:0]                 res_evicted;
  logic [BANKS*WAY_BITS-1:0]        res_way;
  logic [BANKS*PORTS-1:0]           res_answer_valid;
  logic [BANKS*PORTS-1:0]           res_answer_two;
  logic [BANKS*PORTS-1:0]           res_answer_size;
  logic [BANKS*PORTS*RSP_WIDTH-1:0] res_answer_flit;
  logic [BANKS*PORTS*RSP_WIDTH-1:0] res_answer_second;
  logic [BANKS-1:0]                 res_init_done;

  logic [BANKS-1:0]                 mirror_out_valid;
  logic [BANKS-1:0]                 mirror_out_failover;
  logic [BANKS*3-1:0]               mirror_out_entry;
  logic [BANKS*7-1:0]               mirror_out_set;
  logic [BANKS-1:0]                 mirror_out_write;
  logic [BANKS*WAY_BITS-1:0]        mirror_out_way;
  logic [BANKS*WORD_WIDTH-1:0]      mirror_out_data;
  logic [BANKS-1:0]                 mirror_out_evicted;
  logic [BANKS*2-1:0]               mirror_out_port;
  logic [BANKS-1:0]                 mirror_out_two;
  logic [BANKS-1:0]                 mirror_out_size;
  logic [BANKS*RSP_WIDTH-1:0]       mirror_out_flit;
  logic [BANKS*RSP_WIDTH-1:0]       mirror_out_second;

  logic [BANKS-1:0]                 mirror_in_valid;
  logic [BANKS-1:0]                 mirror_in_failover;
  logic [BANKS*3-1:0]               mirror_in_entry;
  logic [BANKS*7-1:0]               mirror_in_set;
  logic [BANKS-1:0]                 mirror_in_write;
  logic [BANKS*WAY_BITS-1:0]        mirror_in_way;
  logic [BANKS*WORD_WIDTH-1:0]      mirror_in_data;
  logic [BANKS-1:0]                 mirror_in_evicted;
  logic [BANKS*2-1:0]               mirror_in_port;
  logic [BANKS-1:0]                 mirror_in_two;
  logic [BANKS-1:0]                 mirror_in_size;
  logic [BANKS*RSP_WIDTH-1:0]       mirror_in_flit;
  logic [BANKS*RSP_WIDTH-1:0]       mirror_in_second;

  // reset register
  sf_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // request ports
  sf_top_req_port u_req_port0 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .req_valid       (req0_valid),
    .req_flit        (req0_flit),
    .req_credit      (req0_credit),
    .port_req_valid  (port_req_valid[0]),
    .port_req_flit   (port_req_flit[0 +: REQ_WIDTH]),
    .port_req_credit (port_req_credit[0])
  );

  sf_top_req_port u_req_port1 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .req_valid       (req1_valid),
    .req_flit        (req1_flit),
    .req_credit      (req1_credit),
    .port_req_valid  (port_req_valid[1]),
    .port_req_flit   (port_req_flit[REQ_WIDTH +: REQ_WIDTH]),
    .port_req_credit (port_req_credit[1])
  );

  sf_top_req_port u_req_port2 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .req_valid       (req2_valid),
    .req_flit        (req2_flit),
    .req_credit      (req2_credit),
    .port_req_valid  (port_req_valid[2]),
    .port_req_flit   (port_req_flit[2*REQ_WIDTH +: REQ_WIDTH]),
    .port_req_credit (port_req_credit[2])
  );

  sf_top_req_port u_req_port3 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .req_valid       (req3_valid),
    .req_flit        (req3_flit),
    .req_credit      (req3_credit),
    .port_req_valid  (port_req_valid[3]),
    .port_req_flit   (port_req_flit[3*REQ_WIDTH +: REQ_WIDTH]),
    .port_req_credit (port_req_credit[3])
  );

  // response ports
  sf_top_rsp_port u_rsp_port0 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .port_rsp_valid  (port_rsp_valid[0]),
    .port_rsp_flit   (port_rsp_flit[0 +: RSP_WIDTH]),
    .port_rsp_credit (port_rsp_credit[0]),
    .rsp_valid       (rsp0_valid),
    .rsp_flit        (rsp0_flit),
    .rsp_credit      (rsp0_credit)
  );

  sf_top_rsp_port u_rsp_port1 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .port_rsp_valid  (port_rsp_valid[1]),
    .port_rsp_flit   (port_rsp_flit[RSP_WIDTH +: RSP_WIDTH]),
    .port_rsp_credit (port_rsp_credit[1]),
    .rsp_valid       (rsp1_valid),
    .rsp_flit        (rsp1_flit),
    .rsp_credit      (rsp1_credit)
  );

  sf_top_rsp_port u_rsp_port2 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .port_rsp_valid  (port_rsp_valid[2]),
    .port_rsp_flit   (port_rsp_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .port_rsp_credit (port_rsp_credit[2]),
    .rsp_valid       (rsp2_valid),
    .rsp_flit        (rsp2_flit),
    .rsp_credit      (rsp2_credit)
  );

  sf_top_rsp_port u_rsp_port3 (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .port_rsp_valid  (port_rsp_valid[3]),
    .port_rsp_flit   (port_rsp_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .port_rsp_credit (port_rsp_credit[3]),
    .rsp_valid       (rsp3_valid),
    .rsp_flit        (rsp3_flit),
    .rsp_credit      (rsp3_credit)
  );

  // configuration and error log
  sf_config u_config (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (port_rst_n),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_index       (cfg_req_index),
    .cfg_req_data        (cfg_req_data),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_enable          (cfg_enable),
    .cfg_way_disable     (cfg_way_disable),
    .cfg_inject_load     (cfg_inject_load),
    .cfg_inject_own      (cfg_inject_own),
    .cfg_inject_mirror   (cfg_inject_mirror),
    .cfg_inject_position (cfg_inject_position),
    .cfg_inject_double   (cfg_inject_double),
    .err_valid           (err_valid),
    .err_kind            (err_kind),
    .err_bank            (err_bank),
    .err_row             (err_row),
    .err_way             (err_way),
    .err_corrected       (err_corrected),
    .err_failover        (err_failover),
    .err_uncorrectable   (err_uncorrectable),
    .err_irq             (err_irq)
  );

  // offer and failover payloads that the crossbar sends over the banks
  logic [FAR_OFFERS*TAG_WIDTH-1:0]  offer_relay_tag;
  logic [FAR_OFFERS*3-1:0]          offer_relay_opcode;
  logic [FAR_OFFERS*5-1:0]          offer_relay_source;
  logic [FAR_OFFERS*TXN_WIDTH-1:0]  offer_relay_txn;
  logic [BANKS*TAG_WIDTH-1:0]       failover_relay_tag;
  logic [BANKS*3-1:0]               failover_relay_opcode;
  logic [BANKS*5-1:0]               failover_relay_source;
  logic [BANKS*2-1:0]               failover_relay_port;
  logic [BANKS*TXN_WIDTH-1:0]       failover_relay_txn;
  logic [BANKS-1:0]                 failover_relay_size;

  // crossbar
  sf_xbar u_xbar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .port_req_valid      (port_req_valid),
    .port_req_flit       (port_req_flit),
    .port_req_credit     (port_req_credit),
    .port_rsp_valid      (port_rsp_valid),
    .port_rsp_flit       (port_rsp_flit),
    .port_rsp_credit     (port_rsp_credit),
    .cfg_enable          (cfg_enable),
    .cfg_way_disable     (cfg_way_disable),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_index       (cfg_req_index),
    .cfg_req_data        (cfg_req_data),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_data        (cfg_rsp_data),
    .err_valid           (err_valid),
    .err_kind            (err_kind),
    .err_bank            (err_bank),
    .err_row             (err_row),
    .err_way             (err_way),
    .err_corrected       (err_corrected),
    .err_failover        (err_failover),
    .err_uncorrectable   (err_uncorrectable),
    .cmd_valid           (cmd_valid),
    .cmd_kind            (cmd_kind),
    .cmd_row             (cmd_row),
    .cmd_entry           (cmd_entry),
    .cmd_opcode          (cmd_opcode),
    .cmd_source          (cmd_source),
    .cmd_tag             (cmd_tag),
    .cmd_bank            (cmd_bank),
    .cmd_port            (cmd_port),
    .cmd_txn             (cmd_txn),
    .cmd_size            (cmd_size),
    .cmd_way_enable      (cmd_way_enable),
    .cmd_pointer         (cmd_pointer),
    .cmd_primary_bad     (cmd_primary_bad),
    .cmd_send_valid      (cmd_send_valid),
    .cmd_send_entry      (cmd_send_entry),
    .cmd_answer_take     (cmd_answer_take),
    .res_valid           (res_valid),
    .res_mirror          (res_mirror),
    .res_entry           (res_entry),
    .res_failover        (res_failover),
    .res_bad             (res_bad),
    .res_uncorrectable   (res_uncorrectable),
    .res_corrected       (res_corrected),
    .res_corrected_way   (res_corrected_way),
    .res_write_valid     (res_write_valid),
    .res_write_mirror    (res_write_mirror),
    .res_evicted         (res_evicted),
    .res_way             (res_way),
    .res_answer_valid    (res_answer_valid),
    .res_answer_two      (res_answer_two),
    .res_answer_size     (res_answer_size),
    .res_answer_flit     (res_answer_flit),
    .res_answer_second   (res_answer_second),
    .res_init_done       (res_init_done),
    .offer_out_tag       (offer_relay_tag),
    .offer_out_opcode    (offer_relay_opcode),
    .offer_out_source    (offer_relay_source),
    .offer_out_txn       (offer_relay_txn),
    .offer_in_tag        (offer_relay_tag),
    .offer_in_opcode     (offer_relay_opcode),
    .offer_in_source     (offer_relay_source),
    .offer_in_txn        (offer_relay_txn),
    .failover_out_tag    (failover_relay_tag),
    .failover_out_opcode (failover_relay_opcode),
    .failover_out_source (failover_relay_source),
    .failover_out_port   (failover_relay_port),
    .failover_out_txn    (failover_relay_txn),
    .failover_out_size   (failover_relay_size),
    .failover_in_tag     (failover_relay_tag),
    .failover_in_opcode  (failover_relay_opcode),
    .failover_in_source  (failover_relay_source),
    .failover_in_port    (failover_relay_port),
    .failover_in_txn     (failover_relay_txn),
    .failover_in_size    (failover_relay_size)
  );

  // mirror link, a wire station between each bank and the diagonal bank
  sf_top_link u_link (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .mirror_out_valid    (mirror_out_valid),
    .mirror_out_failover (mirror_out_failover),
    .mirror_out_entry    (mirror_out_entry),
    .mirror_out_set      (mirror_out_set),
    .mirror_out_write    (mirror_out_write),
    .mirror_out_way      (mirror_out_way),
    .mirror_out_data     (mirror_out_data),
    .mirror_out_evicted  (mirror_out_evicted),
    .mirror_out_port     (mirror_out_port),
    .mirror_out_two      (mirror_out_two),
    .mirror_out_size     (mirror_out_size),
    .mirror_out_flit     (mirror_out_flit),
    .mirror_out_second   (mirror_out_second),
    .mirror_in_valid     (mirror_in_valid),
    .mirror_in_failover  (mirror_in_failover),
    .mirror_in_entry     (mirror_in_entry),
    .mirror_in_set       (mirror_in_set),
    .mirror_in_write     (mirror_in_write),
    .mirror_in_way       (mirror_in_way),
    .mirror_in_data      (mirror_in_data),
    .mirror_in_evicted   (mirror_in_evicted),
    .mirror_in_port      (mirror_in_port),
    .mirror_in_two       (mirror_in_two),
    .mirror_in_size      (mirror_in_size),
    .mirror_in_flit      (mirror_in_flit),
    .mirror_in_second    (mirror_in_second)
  );

  // banks
  sf_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0]),
    .scan_out            (scan_out[0]),
    .cmd_valid           (cmd_valid[0]),
    .cmd_kind            (cmd_kind[0 +: 2]),
    .cmd_row             (cmd_row[0 +: 8]),
    .cmd_entry           (cmd_entry[0 +: 3]),
    .cmd_opcode          (cmd_opcode[0 +: 3]),
    .cmd_source          (cmd_source[0 +: 5]),
    .cmd_tag             (cmd_tag[0 +: TAG_WIDTH]),
    .cmd_bank            (cmd_bank[0 +: 2]),
    .cmd_port            (cmd_port[0 +: 2]),
    .cmd_txn             (cmd_txn[0 +: TXN_WIDTH]),
    .cmd_size            (cmd_size[0]),
    .cmd_way_enable      (cmd_way_enable[0 +: WAYS]),
    .cmd_pointer         (cmd_pointer[0 +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[0 +: WAYS]),
    .cmd_send_valid      (cmd_send_valid[0]),
    .cmd_send_entry      (cmd_send_entry[0 +: 3]),
    .cmd_answer_take     (cmd_answer_take[0 +: PORTS]),
    .res_valid           (res_valid[0]),
    .res_mirror          (res_mirror[0]),
    .res_entry           (res_entry[0 +: 3]),
    .res_failover        (res_failover[0]),
    .res_bad             (res_bad[0 +: WAYS]),
    .res_uncorrectable   (res_uncorrectable[0]),
    .res_corrected       (res_corrected[0]),
    .res_corrected_way   (res_corrected_way[0 +: WAY_BITS]),
    .res_write_valid     (res_write_valid[0]),
    .res_write_mirror    (res_write_mirror[0]),
    .res_evicted         (res_evicted[0]),
    .res_way             (res_way[0 +: WAY_BITS]),
    .res_answer_valid    (res_answer_valid[0 +: PORTS]),
    .res_answer_two      (res_answer_two[0 +: PORTS]),
    .res_answer_size     (res_answer_size[0 +: PORTS]),
    .res_answer_flit     (res_answer_flit[0 +: PORTS*RSP_WIDTH]),
    .res_answer_second   (res_answer_second[0 +: PORTS*RSP_WIDTH]),
    .res_init_done       (res_init_done[0]),
    .mirror_out_valid    (mirror_out_valid[0]),
    .mirror_out_failover (mirror_out_failover[0]),
    .mirror_out_entry    (mirror_out_entry[0 +: 3]),
    .mirror_out_set      (mirror_out_set[0 +: 7]),
    .mirror_out_write    (mirror_out_write[0]),
    .mirror_out_way      (mirror_out_way[0 +: WAY_BITS]),
    .mirror_out_data     (mirror_out_data[0 +: WORD_WIDTH]),
    .mirror_out_evicted  (mirror_out_evicted[0]),
    .mirror_out_port     (mirror_out_port[0 +: 2]),
    .mirror_out_two      (mirror_out_two[0]),
    .mirror_out_size     (mirror_out_size[0]),
    .mirror_out_flit     (mirror_out_flit[0 +: RSP_WIDTH]),
    .mirror_out_second   (mirror_out_second[0 +: RSP_WIDTH]),
    .mirror_in_valid     (mirror_in_valid[0]),
    .mirror_in_failover  (mirror_in_failover[0]),
    .mirror_in_entry     (mirror_in_entry[0 +: 3]),
    .mirror_in_set       (mirror_in_set[0 +: 7]),
    .mirror_in_write     (mirror_in_write[0]),
    .mirror_in_way       (mirror_in_way[0 +: WAY_BITS]),
    .mirror_in_data      (mirror_in_data[0 +: WORD_WIDTH]),
    .mirror_in_evicted   (mirror_in_evicted[0]),
    .mirror_in_port      (mirror_in_port[0 +: 2]),
    .mirror_in_two       (mirror_in_two[0]),
    .mirror_in_size      (mirror_in_size[0]),
    .mirror_in_flit      (mirror_in_flit[0 +: RSP_WIDTH]),
    .mirror_in_second    (mirror_in_second[0 +: RSP_WIDTH]),
    .cfg_inject_load     (cfg_inject_load),
    .cfg_inject_own      (cfg_inject_own[0]),
    .cfg_inject_mirror   (cfg_inject_mirror[0]),
    .cfg_inject_position (cfg_inject_position),
    .cfg_inject_double   (cfg_inject_double)
  );

  sf_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1]),
    .scan_out            (scan_out[1]),
    .cmd_valid           (cmd_valid[1]),
    .cmd_kind            (cmd_kind[2 +: 2]),
    .cmd_row             (cmd_row[8 +: 8]),
    .cmd_entry           (cmd_entry[3 +: 3]),
    .cmd_opcode          (cmd_opcode[3 +: 3]),
    .cmd_source          (cmd_source[5 +: 5]),
    .cmd_tag             (cmd_tag[TAG_WIDTH +: TAG_WIDTH]),
    .cmd_bank            (cmd_bank[2 +: 2]),
    .cmd_port            (cmd_port[2 +: 2]),
    .cmd_txn             (cmd_txn[TXN_WIDTH +: TXN_WIDTH]),
    .cmd_size            (cmd_size[1]),
    .cmd_way_enable      (cmd_way_enable[WAYS +: WAYS]),
    .cmd_pointer         (cmd_pointer[WAY_BITS +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[WAYS +: WAYS]),
    .cmd_send_valid      (cmd_send_valid[1]),
    .cmd_send_entry      (cmd_send_entry[3 +: 3]),
    .cmd_answer_take     (cmd_answer_take[PORTS +: PORTS]),
    .res_valid           (res_valid[1]),
    .res_mirror          (res_mirror[1]),
    .res_entry           (res_entry[3 +: 3]),
    .res_failover        (res_failover[1]),
    .res_bad             (res_bad[WAYS +: WAYS]),
    .res_uncorrectable   (res_uncorrectable[1]),
    .res_corrected       (res_corrected[1]),
    .res_corrected_way   (res_corrected_way[WAY_BITS +: WAY_BITS]),
    .res_write_valid     (res_write_valid[1]),
    .res_write_mirror    (res_write_mirror[1]),
    .res_evicted         (res_evicted[1]),
    .res_way             (res_way[WAY_BITS +: WAY_BITS]),
    .res_answer_valid    (res_answer_valid[PORTS +: PORTS]),
    .res_answer_two      (res_answer_two[PORTS +: PORTS]),
    .res_answer_size     (res_answer_size[PORTS +: PORTS]),
    .res_answer_flit     (res_answer_flit[PORTS*RSP_WIDTH +: PORTS*RSP_WIDTH]),
    .res_answer_second   (res_answer_second[PORTS*RSP_WIDTH +: PORTS*RSP_WIDTH]),
    .res_init_done       (res_init_done[1]),
    .mirror_out_valid    (mirror_out_valid[1]),
    .mirror_out_failover (mirror_out_failover[1]),
    .mirror_out_entry    (mirror_out_entry[3 +: 3]),
    .mirror_out_set      (mirror_out_set[7 +: 7]),
    .mirror_out_write    (mirror_out_write[1]),
    .mirror_out_way      (mirror_out_way[WAY_BITS +: WAY_BITS]),
    .mirror_out_data     (mirror_out_data[WORD_WIDTH +: WORD_WIDTH]),
    .mirror_out_evicted  (mirror_out_evicted[1]),
    .mirror_out_port     (mirror_out_port[2 +: 2]),
    .mirror_out_two      (mirror_out_two[1]),
    .mirror_out_size     (mirror_out_size[1]),
    .mirror_out_flit     (mirror_out_flit[RSP_WIDTH +: RSP_WIDTH]),
    .mirror_out_second   (mirror_out_second[RSP_WIDTH +: RSP_WIDTH]),
    .mirror_in_valid     (mirror_in_valid[1]),
    .mirror_in_failover  (mirror_in_failover[1]),
    .mirror_in_entry     (mirror_in_entry[3 +: 3]),
    .mirror_in_set       (mirror_in_set[7 +: 7]),
    .mirror_in_write     (mirror_in_write[1]),
    .mirror_in_way       (mirror_in_way[WAY_BITS +: WAY_BITS]),
    .mirror_in_data      (mirror_in_data[WORD_WIDTH +: WORD_WIDTH]),
    .mirror_in_evicted   (mirror_in_evicted[1]),
    .mirror_in_port      (mirror_in_port[2 +: 2]),
    .mirror_in_two       (mirror_in_two[1]),
    .mirror_in_size      (mirror_in_size[1]),
    .mirror_in_flit      (mirror_in_flit[RSP_WIDTH +: RSP_WIDTH]),
    .mirror_in_second    (mirror_in_second[RSP_WIDTH +: RSP_WIDTH]),
    .cfg_inject_load     (cfg_inject_load),
    .cfg_inject_own      (cfg_inject_own[1]),
    .cfg_inject_mirror   (cfg_inject_mirror[1]),
    .cfg_inject_position (cfg_inject_position),
    .cfg_inject_double   (cfg_inject_double)
  );

  sf_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2]),
    .scan_out            (scan_out[2]),
    .cmd_valid           (cmd_valid[2]),
    .cmd_kind            (cmd_kind[2*2 +: 2]),
    .cmd_row             (cmd_row[2*8 +: 8]),
    .cmd_entry           (cmd_entry[2*3 +: 3]),
    .cmd_opcode          (cmd_opcode[2*3 +: 3]),
    .cmd_source          (cmd_source[2*5 +: 5]),
    .cmd_tag             (cmd_tag[2*TAG_WIDTH +: TAG_WIDTH]),
    .cmd_bank            (cmd_bank[2*2 +: 2]),
    .cmd_port            (cmd_port[2*2 +: 2]),
    .cmd_txn             (cmd_txn[2*TXN_WIDTH +: TXN_WIDTH]),
    .cmd_size            (cmd_size[2]),
    .cmd_way_enable      (cmd_way_enable[2*WAYS +: WAYS]),
    .cmd_pointer         (cmd_pointer[2*WAY_BITS +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[2*WAYS +: WAYS]),
    .cmd_send_valid      (cmd_send_valid[2]),
    .cmd_send_entry      (cmd_send_entry[2*3 +: 3]),
    .cmd_answer_take     (cmd_answer_take[2*PORTS +: PORTS]),
    .res_valid           (res_valid[2]),
    .res_mirror          (res_mirror[2]),
    .res_entry           (res_entry[2*3 +: 3]),
    .res_failover        (res_failover[2]),
    .res_bad             (res_bad[2*WAYS +: WAYS]),
    .res_uncorrectable   (res_uncorrectable[2]),
    .res_corrected       (res_corrected[2]),
    .res_corrected_way   (res_corrected_way[2*WAY_BITS +: WAY_BITS]),
    .res_write_valid     (res_write_valid[2]),
    .res_write_mirror    (res_write_mirror[2]),
    .res_evicted         (res_evicted[2]),
    .res_way             (res_way[2*WAY_BITS +: WAY_BITS]),
    .res_answer_valid    (res_answer_valid[2*PORTS +: PORTS]),
    .res_answer_two      (res_answer_two[2*PORTS +: PORTS]),
    .res_answer_size     (res_answer_size[2*PORTS +: PORTS]),
    .res_answer_flit     (res_answer_flit[2*PORTS*RSP_WIDTH +: PORTS*RSP_WIDTH]),
    .res_answer_second   (res_answer_second[2*PORTS*RSP_WIDTH +: PORTS*RSP_WIDTH]),
    .res_init_done       (res_init_done[2]),
    .mirror_out_valid    (mirror_out_valid[2]),
    .mirror_out_failover (mirror_out_failover[2]),
    .mirror_out_entry    (mirror_out_entry[2*3 +: 3]),
    .mirror_out_set      (mirror_out_set[2*7 +: 7]),
    .mirror_out_write    (mirror_out_write[2]),
    .mirror_out_way      (mirror_out_way[2*WAY_BITS +: WAY_BITS]),
    .mirror_out_data     (mirror_out_data[2*WORD_WIDTH +: WORD_WIDTH]),
    .mirror_out_evicted  (mirror_out_evicted[2]),
    .mirror_out_port     (mirror_out_port[2*2 +: 2]),
    .mirror_out_two      (mirror_out_two[2]),
    .mirror_out_size     (mirror_out_size[2]),
    .mirror_out_flit     (mirror_out_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .mirror_out_second   (mirror_out_second[2*RSP_WIDTH +: RSP_WIDTH]),
    .mirror_in_valid     (mirror_in_valid[2]),
    .mirror_in_failover  (mirror_in_failover[2]),
    .mirror_in_entry     (mirror_in_entry[2*3 +: 3]),
    .mirror_in_set       (mirror_in_set[2*7 +: 7]),
    .mirror_in_write     (mirror_in_write[2]),
    .mirror_in_way       (mirror_in_way[2*WAY_BITS +: WAY_BITS]),
    .mirror_in_data      (mirror_in_data[2*WORD_WIDTH +: WORD_WIDTH]),
    .mirror_in_evicted   (mirror_in_evicted[2]),
    .mirror_in_port      (mirror_in_port[2*2 +: 2]),
    .mirror_in_two       (mirror_in_two[2]),
    .mirror_in_size      (mirror_in_size[2]),
    .mirror_in_flit      (mirror_in_flit[2*RSP_WIDTH +: RSP_WIDTH]),
    .mirror_in_second    (mirror_in_second[2*RSP_WIDTH +: RSP_WIDTH]),
    .cfg_inject_load     (cfg_inject_load),
    .cfg_inject_own      (cfg_inject_own[2]),
    .cfg_inject_mirror   (cfg_inject_mirror[2]),
    .cfg_inject_position (cfg_inject_position),
    .cfg_inject_double   (cfg_inject_double)
  );

  sf_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3]),
    .scan_out            (scan_out[3]),
    .cmd_valid           (cmd_valid[3]),
    .cmd_kind            (cmd_kind[3*2 +: 2]),
    .cmd_row             (cmd_row[3*8 +: 8]),
    .cmd_entry           (cmd_entry[3*3 +: 3]),
    .cmd_opcode          (cmd_opcode[3*3 +: 3]),
    .cmd_source          (cmd_source[3*5 +: 5]),
    .cmd_tag             (cmd_tag[3*TAG_WIDTH +: TAG_WIDTH]),
    .cmd_bank            (cmd_bank[3*2 +: 2]),
    .cmd_port            (cmd_port[3*2 +: 2]),
    .cmd_txn             (cmd_txn[3*TXN_WIDTH +: TXN_WIDTH]),
    .cmd_size            (cmd_size[3]),
    .cmd_way_enable      (cmd_way_enable[3*WAYS +: WAYS]),
    .cmd_pointer         (cmd_pointer[3*WAY_BITS +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[3*WAYS +: WAYS]),
    .cmd_send_valid      (cmd_send_valid[3]),
    .cmd_send_entry      (cmd_send_entry[3*3 +: 3]),
    .cmd_answer_take     (cmd_answer_take[3*PORTS +: PORTS]),
    .res_valid           (res_valid[3]),
    .res_mirror          (res_mirror[3]),
    .res_entry           (res_entry[3*3 +: 3]),
    .res_failover        (res_failover[3]),
    .res_bad             (res_bad[3*WAYS +: WAYS]),
    .res_uncorrectable   (res_uncorrectable[3]),
    .res_corrected       (res_corrected[3]),
    .res_corrected_way   (res_corrected_way[3*WAY_BITS +: WAY_BITS]),
    .res_write_valid     (res_write_valid[3]),
    .res_write_mirror    (res_write_mirror[3]),
    .res_evicted         (res_evicted[3]),
    .res_way             (res_way[3*WAY_BITS +: WAY_BITS]),
    .res_answer_valid    (res_answer_valid[3*PORTS +: PORTS]),
    .res_answer_two      (res_answer_two[3*PORTS +: PORTS]),
    .res_answer_size     (res_answer_size[3*PORTS +: PORTS]),
    .res_answer_flit     (res_answer_flit[3*PORTS*RSP_WIDTH +: PORTS*RSP_WIDTH]),
    .res_answer_second   (res_answer_second[3*PORTS*RSP_WIDTH +: PORTS*RSP_WIDTH]),
    .res_init_done       (res_init_done[3]),
    .mirror_out_valid    (mirror_out_valid[3]),
    .mirror_out_failover (mirror_out_failover[3]),
    .mirror_out_entry    (mirror_out_entry[3*3 +: 3]),
    .mirror_out_set      (mirror_out_set[3*7 +: 7]),
    .mirror_out_write    (mirror_out_write[3]),
    .mirror_out_way      (mirror_out_way[3*WAY_BITS +: WAY_BITS]),
    .mirror_out_data     (mirror_out_data[3*WORD_WIDTH +: WORD_WIDTH]),
    .mirror_out_evicted  (mirror_out_evicted[3]),
    .mirror_out_port     (mirror_out_port[3*2 +: 2]),
    .mirror_out_two      (mirror_out_two[3]),
    .mirror_out_size     (mirror_out_size[3]),
    .mirror_out_flit     (mirror_out_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .mirror_out_second   (mirror_out_second[3*RSP_WIDTH +: RSP_WIDTH]),
    .mirror_in_valid     (mirror_in_valid[3]),
    .mirror_in_failover  (mirror_in_failover[3]),
    .mirror_in_entry     (mirror_in_entry[3*3 +: 3]),
    .mirror_in_set       (mirror_in_set[3*7 +: 7]),
    .mirror_in_write     (mirror_in_write[3]),
    .mirror_in_way       (mirror_in_way[3*WAY_BITS +: WAY_BITS]),
    .mirror_in_data      (mirror_in_data[3*WORD_WIDTH +: WORD_WIDTH]),
    .mirror_in_evicted   (mirror_in_evicted[3]),
    .mirror_in_port      (mirror_in_port[3*2 +: 2]),
    .mirror_in_two       (mirror_in_two[3]),
    .mirror_in_size      (mirror_in_size[3]),
    .mirror_in_flit      (mirror_in_flit[3*RSP_WIDTH +: RSP_WIDTH]),
    .mirror_in_second    (mirror_in_second[3*RSP_WIDTH +: RSP_WIDTH]),
    .cfg_inject_load     (cfg_inject_load),
    .cfg_inject_own      (cfg_inject_own[3]),
    .cfg_inject_mirror   (cfg_inject_mirror[3]),
    .cfg_inject_position (cfg_inject_position),
    .cfg_inject_double   (cfg_inject_double)
  );

  // own chains, stitched after placement
  assign scan_out[7:6] = 2'b00;

endmodule
