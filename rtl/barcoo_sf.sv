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

  logic [BANKS-1:0]            cmd_valid;
  logic [BANKS*2-1:0]          cmd_kind;
  logic [BANKS*8-1:0]          cmd_row;
  logic [BANKS*WAY_BITS-1:0]   cmd_way;
  logic [BANKS*WORD_WIDTH-1:0] cmd_write_data;
  logic [BANKS*2-1:0]          cmd_opcode;
  logic [BANKS*5-1:0]          cmd_source;
  logic [BANKS*TAG_WIDTH-1:0]  cmd_tag;
  logic [BANKS*WAYS-1:0]       cmd_way_enable;
  logic [BANKS*WAY_BITS-1:0]   cmd_pointer;
  logic [BANKS*WAYS-1:0]       cmd_primary_bad;

  logic [BANKS-1:0]            res_valid;
  logic [BANKS-1:0]            res_hit;
  logic [BANKS*2-1:0]          res_state;
  logic [BANKS*CLUSTERS-1:0]   res_sharers;
  logic [BANKS-1:0]            res_allocated;
  logic [BANKS-1:0]            res_evicted;
  logic [BANKS*TAG_WIDTH-1:0]  res_victim_tag;
  logic [BANKS*WAY_BITS-1:0]   res_way;
  logic [BANKS*WAYS-1:0]       res_bad;
  logic [BANKS-1:0]            res_failover;
  logic [BANKS-1:0]            res_uncorrectable;
  logic [BANKS-1:0]            res_corrected;
  logic [BANKS*WAY_BITS-1:0]   res_corrected_way;
  logic [BANKS-1:0]            res_write_valid;
  logic [BANKS-1:0]            res_write_mirror;
  logic [BANKS*WAY_BITS-1:0]   res_write_way;
  logic [BANKS*WORD_WIDTH-1:0] res_write_data;
  logic [BANKS-1:0]            res_init_done;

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

  // crossbar
  sf_xbar u_xbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .port_req_valid    (port_req_valid),
    .port_req_flit     (port_req_flit),
    .port_req_credit   (port_req_credit),
    .port_rsp_valid    (port_rsp_valid),
    .port_rsp_flit     (port_rsp_flit),
    .port_rsp_credit   (port_rsp_credit),
    .cfg_enable        (cfg_enable),
    .cfg_way_disable   (cfg_way_disable),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_index     (cfg_req_index),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_data      (cfg_rsp_data),
    .err_valid         (err_valid),
    .err_kind          (err_kind),
    .err_bank          (err_bank),
    .err_row           (err_row),
    .err_way           (err_way),
    .err_corrected     (err_corrected),
    .err_failover      (err_failover),
    .err_uncorrectable (err_uncorrectable),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .cmd_row           (cmd_row),
    .cmd_way           (cmd_way),
    .cmd_write_data    (cmd_write_data),
    .cmd_opcode        (cmd_opcode),
    .cmd_source        (cmd_source),
    .cmd_tag           (cmd_tag),
    .cmd_way_enable    (cmd_way_enable),
    .cmd_pointer       (cmd_pointer),
    .cmd_primary_bad   (cmd_primary_bad),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_state         (res_state),
    .res_sharers       (res_sharers),
    .res_allocated     (res_allocated),
    .res_evicted       (res_evicted),
    .res_victim_tag    (res_victim_tag),
    .res_way           (res_way),
    .res_bad           (res_bad),
    .res_failover      (res_failover),
    .res_uncorrectable (res_uncorrectable),
    .res_corrected     (res_corrected),
    .res_corrected_way (res_corrected_way),
    .res_write_valid   (res_write_valid),
    .res_write_mirror  (res_write_mirror),
    .res_write_way     (res_write_way),
    .res_write_data    (res_write_data),
    .res_init_done     (res_init_done)
  );

  // banks
  sf_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0]),
    .scan_out            (scan_out[0]),
    .cmd_valid           (cmd_valid[0]),
    .cmd_kind            (cmd_kind[1:0]),
    .cmd_row             (cmd_row[7:0]),
    .cmd_way             (cmd_way[0 +: WAY_BITS]),
    .cmd_write_data      (cmd_write_data[0 +: WORD_WIDTH]),
    .cmd_opcode          (cmd_opcode[1:0]),
    .cmd_source          (cmd_source[4:0]),
    .cmd_tag             (cmd_tag[0 +: TAG_WIDTH]),
    .cmd_way_enable      (cmd_way_enable[0 +: WAYS]),
    .cmd_pointer         (cmd_pointer[0 +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[0 +: WAYS]),
    .res_valid           (res_valid[0]),
    .res_hit             (res_hit[0]),
    .res_state           (res_state[1:0]),
    .res_sharers         (res_sharers[0 +: CLUSTERS]),
    .res_allocated       (res_allocated[0]),
    .res_evicted         (res_evicted[0]),
    .res_victim_tag      (res_victim_tag[0 +: TAG_WIDTH]),
    .res_way             (res_way[0 +: WAY_BITS]),
    .res_bad             (res_bad[0 +: WAYS]),
    .res_failover        (res_failover[0]),
    .res_uncorrectable   (res_uncorrectable[0]),
    .res_corrected       (res_corrected[0]),
    .res_corrected_way   (res_corrected_way[0 +: WAY_BITS]),
    .res_write_valid     (res_write_valid[0]),
    .res_write_mirror    (res_write_mirror[0]),
    .res_write_way       (res_write_way[0 +: WAY_BITS]),
    .res_write_data      (res_write_data[0 +: WORD_WIDTH]),
    .res_init_done       (res_init_done[0]),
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
    .cmd_kind            (cmd_kind[3:2]),
    .cmd_row             (cmd_row[15:8]),
    .cmd_way             (cmd_way[WAY_BITS +: WAY_BITS]),
    .cmd_write_data      (cmd_write_data[WORD_WIDTH +: WORD_WIDTH]),
    .cmd_opcode          (cmd_opcode[3:2]),
    .cmd_source          (cmd_source[9:5]),
    .cmd_tag             (cmd_tag[TAG_WIDTH +: TAG_WIDTH]),
    .cmd_way_enable      (cmd_way_enable[WAYS +: WAYS]),
    .cmd_pointer         (cmd_pointer[WAY_BITS +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[WAYS +: WAYS]),
    .res_valid           (res_valid[1]),
    .res_hit             (res_hit[1]),
    .res_state           (res_state[3:2]),
    .res_sharers         (res_sharers[CLUSTERS +: CLUSTERS]),
    .res_allocated       (res_allocated[1]),
    .res_evicted         (res_evicted[1]),
    .res_victim_tag      (res_victim_tag[TAG_WIDTH +: TAG_WIDTH]),
    .res_way             (res_way[WAY_BITS +: WAY_BITS]),
    .res_bad             (res_bad[WAYS +: WAYS]),
    .res_failover        (res_failover[1]),
    .res_uncorrectable   (res_uncorrectable[1]),
    .res_corrected       (res_corrected[1]),
    .res_corrected_way   (res_corrected_way[WAY_BITS +: WAY_BITS]),
    .res_write_valid     (res_write_valid[1]),
    .res_write_mirror    (res_write_mirror[1]),
    .res_write_way       (res_write_way[WAY_BITS +: WAY_BITS]),
    .res_write_data      (res_write_data[WORD_WIDTH +: WORD_WIDTH]),
    .res_init_done       (res_init_done[1]),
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
    .cmd_kind            (cmd_kind[5:4]),
    .cmd_row             (cmd_row[23:16]),
    .cmd_way             (cmd_way[2*WAY_BITS +: WAY_BITS]),
    .cmd_write_data      (cmd_write_data[2*WORD_WIDTH +: WORD_WIDTH]),
    .cmd_opcode          (cmd_opcode[5:4]),
    .cmd_source          (cmd_source[14:10]),
    .cmd_tag             (cmd_tag[2*TAG_WIDTH +: TAG_WIDTH]),
    .cmd_way_enable      (cmd_way_enable[2*WAYS +: WAYS]),
    .cmd_pointer         (cmd_pointer[2*WAY_BITS +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[2*WAYS +: WAYS]),
    .res_valid           (res_valid[2]),
    .res_hit             (res_hit[2]),
    .res_state           (res_state[5:4]),
    .res_sharers         (res_sharers[2*CLUSTERS +: CLUSTERS]),
    .res_allocated       (res_allocated[2]),
    .res_evicted         (res_evicted[2]),
    .res_victim_tag      (res_victim_tag[2*TAG_WIDTH +: TAG_WIDTH]),
    .res_way             (res_way[2*WAY_BITS +: WAY_BITS]),
    .res_bad             (res_bad[2*WAYS +: WAYS]),
    .res_failover        (res_failover[2]),
    .res_uncorrectable   (res_uncorrectable[2]),
    .res_corrected       (res_corrected[2]),
    .res_corrected_way   (res_corrected_way[2*WAY_BITS +: WAY_BITS]),
    .res_write_valid     (res_write_valid[2]),
    .res_write_mirror    (res_write_mirror[2]),
    .res_write_way       (res_write_way[2*WAY_BITS +: WAY_BITS]),
    .res_write_data      (res_write_data[2*WORD_WIDTH +: WORD_WIDTH]),
    .res_init_done       (res_init_done[2]),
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
    .cmd_kind            (cmd_kind[7:6]),
    .cmd_row             (cmd_row[31:24]),
    .cmd_way             (cmd_way[3*WAY_BITS +: WAY_BITS]),
    .cmd_write_data      (cmd_write_data[3*WORD_WIDTH +: WORD_WIDTH]),
    .cmd_opcode          (cmd_opcode[7:6]),
    .cmd_source          (cmd_source[19:15]),
    .cmd_tag             (cmd_tag[3*TAG_WIDTH +: TAG_WIDTH]),
    .cmd_way_enable      (cmd_way_enable[3*WAYS +: WAYS]),
    .cmd_pointer         (cmd_pointer[3*WAY_BITS +: WAY_BITS]),
    .cmd_primary_bad     (cmd_primary_bad[3*WAYS +: WAYS]),
    .res_valid           (res_valid[3]),
    .res_hit             (res_hit[3]),
    .res_state           (res_state[7:6]),
    .res_sharers         (res_sharers[3*CLUSTERS +: CLUSTERS]),
    .res_allocated       (res_allocated[3]),
    .res_evicted         (res_evicted[3]),
    .res_victim_tag      (res_victim_tag[3*TAG_WIDTH +: TAG_WIDTH]),
    .res_way             (res_way[3*WAY_BITS +: WAY_BITS]),
    .res_bad             (res_bad[3*WAYS +: WAYS]),
    .res_failover        (res_failover[3]),
    .res_uncorrectable   (res_uncorrectable[3]),
    .res_corrected       (res_corrected[3]),
    .res_corrected_way   (res_corrected_way[3*WAY_BITS +: WAY_BITS]),
    .res_write_valid     (res_write_valid[3]),
    .res_write_mirror    (res_write_mirror[3]),
    .res_write_way       (res_write_way[3*WAY_BITS +: WAY_BITS]),
    .res_write_data      (res_write_data[3*WORD_WIDTH +: WORD_WIDTH]),
    .res_init_done       (res_init_done[3]),
    .cfg_inject_load     (cfg_inject_load),
    .cfg_inject_own      (cfg_inject_own[3]),
    .cfg_inject_mirror   (cfg_inject_mirror[3]),
    .cfg_inject_position (cfg_inject_position),
    .cfg_inject_double   (cfg_inject_double)
  );

  // own chains, stitched after placement
  assign scan_out[7:6] = 2'b00;

endmodule
