module sf_config
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  cfg_req_valid,
  input  logic                  cfg_req_write,
  input  logic [3:0]            cfg_req_index,
  input  logic [23:0]           cfg_req_data,
  output logic                  cfg_rsp_valid,
  output logic [23:0]           cfg_rsp_data,
  output logic                  cfg_enable,
  output logic [BANKS*WAYS-1:0] cfg_way_disable,
  output logic                  cfg_inject_load,
  output logic [BANKS-1:0]      cfg_inject_own,
  output logic [BANKS-1:0]      cfg_inject_mirror,
  output logic [11:0]           cfg_inject_position,
  output logic                  cfg_inject_double,
  input  logic                  err_valid,
  input  logic [1:0]            err_kind,
  input  logic [1:0]            err_bank,
  input  logic [7:0]            err_row,
  input  logic [3:0]            err_way,
  input  logic [BANKS-1:0]      err_corrected,
  input  logic                  err_failover,
  input  logic                  err_uncorrectable,
  output logic                  err_irq
);

  logic                   write_access;
  logic                   write_control;
  logic [BANKS-1:0]       write_way_disable;
  logic                   write_inject;
  logic                   write_error_control;
  logic                   inject_arm;
  logic                   clear;

  logic [1:0]             inject_bank;
  logic [1:0]             inject_copies;

  logic                   first_logged;
  logic [1:0]             first_kind;
  logic [1:0]             first_bank;
  logic [7:0]             first_row;
  logic [3:0]             first_way;
  logic                   first_logged_base;

  logic [7:0]             corrected_count;
  logic [7:0]             failover_count;
  logic [7:0]             uncorrectable_count;
  logic [7:0]             corrected_base;
  logic [7:0]             failover_base;
  logic [7:0]             uncorrectable_base;
  logic [2:0]             corrected_events;
  logic [8:0]             corrected_sum;
  logic [7:0]             corrected_next;
  logic [7:0]             failover_next;
  logic [7:0]             uncorrectable_next;

  logic                   interrupt_enable;
  logic                   interrupt_enable_next;
  logic                   pending;
  logic                   pending_next;

  logic                   enable_after;
  logic [WAYS-1:0]        way_disable_after [BANKS];
  logic [16:0]            inject_after;
  logic [23:0]            read_data;

  // access decode
  assign write_access = cfg_req_valid & cfg_req_write;
  assign write_control = write_access & (cfg_req_index == REG_CONTROL);
  assign write_inject = write_access & (cfg_req_index == REG_INJECT);
  assign write_error_control = write_access & (cfg_req_index == REG_ERROR_CONTROL);
  assign inject_arm = write_inject & cfg_req_data[0];
  assign clear = write_error_control & cfg_req_data[1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_way_disable[b] = write_access & (cfg_req_index == REG_WAY_DISABLE0 + 4'(b));
    end
  end

  // answer, one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rsp_data <= read_data;
  end

  // control and way disable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
    end else if (write_control) begin
      cfg_enable <= cfg_req_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_way_disable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_way_disable[b]) begin
          cfg_way_disable[b*WAYS +: WAYS] <= cfg_req_data[WAYS-1:0];
        end
      end
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bank <= 2'd0;
      inject_copies <= 2'd0;
      cfg_inject_position <= 12'd0;
      cfg_inject_double <= 1'b0;
    end else if (write_inject) begin
      inject_bank <= cfg_req_data[2:1];
      inject_copies <= cfg_req_data[4:3];
      cfg_inject_position <= cfg_req_data[16:5];
      cfg_inject_double <= cfg_req_data[17];
    end
  end

  // the mirror copies of bank b sit in bank b xor 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject_load <= 1'b0;
      cfg_inject_own <= '0;
      cfg_inject_mirror <= '0;
    end else begin
      cfg_inject_load <= write_inject;
      for (int b = 0; b < BANKS; b++) begin
        cfg_inject_own[b] <= inject_arm & cfg_req_data[3] & (cfg_req_data[2:1] == 2'(b));
        cfg_inject_mirror[b] <= inject_arm & cfg_req_data[4] & (cfg_req_data[2:1] == 2'(b ^ 3));
      end
    end
  end

  // first error
  // a clear is ordered before the events of its own cycle, so that no event is lost
  assign first_logged_base = first_logged & ~clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_logged <= 1'b0;
      first_kind <= 2'd0;
      first_bank <= 2'd0;
      first_row <= 8'd0;
      first_way <= 4'd0;
    end else if (err_valid && !first_logged_base) begin
      first_logged <= 1'b1;
      first_kind <= err_kind;
      first_bank <= err_bank;
      first_row <= err_row;
      first_way <= err_way;
    end else if (clear) begin
      first_logged <= 1'b0;
      first_kind <= 2'd0;
      first_bank <= 2'd0;
      first_row <= 8'd0;
      first_way <= 4'd0;
    end
  end

  // event counts
  assign corrected_base = clear ? 8'd0 : corrected_count;
  assign failover_base = clear ? 8'd0 : failover_count;
  assign uncorrectable_base = clear ? 8'd0 : uncorrectable_count;

  always_comb begin
    corrected_events = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      corrected_events = corrected_events + 3'(err_corrected[b]);
    end
  end

  assign corrected_sum = {1'b0, corrected_base} + 9'(corrected_events);
  assign corrected_next = corrected_sum[8] ? 8'hff : corrected_sum[7:0];
  assign failover_next = (err_failover && failover_base != 8'hff) ? failover_base + 8'd1 : failover_base;
  assign uncorrectable_next = (err_uncorrectable && uncorrectable_base != 8'hff) ? uncorrectable_base + 8'd1 : uncorrectable_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 8'd0;
      failover_count <= 8'd0;
      uncorrectable_count <= 8'd0;
    end else begin
      corrected_count <= corrected_next;
      failover_count <= failover_next;
      uncorrectable_count <= uncorrectable_next;
    end
  end

  // interrupt
  assign interrupt_enable_next = write_error_control ? cfg_req_data[0] : interrupt_enable;
  assign pending_next = (pending & ~clear) | err_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interrupt_enable <= 1'b0;
      pending <= 1'b0;
    end else begin
      interrupt_enable <= interrupt_enable_next;
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      err_irq <= 1'b0;
    end else begin
      err_irq <= interrupt_enable_next & pending_next;
    end
  end

  // read data, the register after this access and before the events of the same cycle
  assign enable_after = write_control ? cfg_req_data[0] : cfg_enable;
  assign inject_after = write_inject ? cfg_req_data[17:1] : {cfg_inject_double, cfg_inject_position, inject_copies, inject_bank};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      way_disable_after[b] = write_way_disable[b] ? cfg_req_data[WAYS-1:0] : cfg_way_disable[b*WAYS +: WAYS];
    end
  end

  always_comb begin
    read_data = 24'd0;
    case (cfg_req_index)
      REG_CONTROL: read_data[0] = enable_after;
      REG_WAY_DISABLE0: read_data[WAYS-1:0] = way_disable_after[0];
      REG_WAY_DISABLE1: read_data[WAYS-1:0] = way_disable_after[1];
      REG_WAY_DISABLE2: read_data[WAYS-1:0] = way_disable_after[2];
      REG_WAY_DISABLE3: read_data[WAYS-1:0] = way_disable_after[3];
      REG_INJECT: read_data[17:1] = inject_after;
      REG_ERROR_FIRST: read_data[16:0] = {first_way, first_row, first_bank, first_kind, first_logged};
      REG_ERROR_COUNT: read_data = {uncorrectable_count, failover_count, corrected_count};
      REG_ERROR_CONTROL: read_data[2:0] = {pending & ~clear, 1'b0, interrupt_enable_next};
      default: read_data = 24'd0;
    endcase
  end

endmodule
