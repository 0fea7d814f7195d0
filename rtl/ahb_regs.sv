// Register slave: AHB-Lite registers and tables on hclk, with the fabric end of the crossings.
module ahb_regs #(
  parameter int LANES = 13
) (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            hsel,
  input  logic [11:0]     haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]      htrans,                 // SEQ and NONSEQ alike, IDLE and BUSY alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            hwrite,
  input  logic [2:0]      hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     hwdata,                 // no register is wider than 12 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            hready,
  output logic [31:0]     hrdata,
  output logic            hreadyout,
  output logic            hresp,
  output logic            irq,

  input  logic            core_reset_state,       // core_clk flops, synchronised here
  input  logic            stripe_active,
  input  logic            frame_error_active,
  input  logic            disarmed,
  input  logic            stripe_done_toggle,
  input  logic            frame_error_toggle,
  input  logic            copy_req,

  output logic            fabric_reset_state,     // hclk flops, synchronised in the core
  output logic            ctrl_enable,
  output logic            commit_pending,
  output logic            copy_ack,

  output logic [11:0]     fabric_stripe_lines,    // held still while a copy is open
  output logic [3:0]      fabric_range_shift,
  output logic [9:0]      fabric_shadow_threshold,
  output logic [9:0]      fabric_specular_threshold,
  output logic [25*8-1:0] fabric_spatial_table,
  output logic [64*8-1:0] fabric_range_table
);

  localparam logic [31:0] ID_VALUE = {14'd0, 10'd768, 8'(LANES)};

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_LOCK,      // writes to copied registers refused from here on
    COPY_HOLD,
    COPY_ACK
  } copy_state_t;

  logic        core_reset_seen;
  logic        stripe_active_seen;
  logic        frame_error_seen;
  logic        disarmed_seen;
  logic        copy_req_synced;
  logic        copy_req_delayed;
  logic        copy_req_seen;
  logic [1:0]  settle_count;
  logic        receiver_hold;
  logic        data_ready;
  logic        stripe_done_event;
  logic        frame_error_event;

  copy_state_t copy_state;
  copy_state_t copy_state_next;
  logic [2:0]  request_holdoff;
  logic        request_armed;
  logic        copy_open;
  logic        commit_clear;

  logic        transfer;
  logic        legal;
  logic        mapped;
  logic [1:0]  page;
  logic [5:0]  offset;
  logic        copied_address;
  logic        writable_address;
  logic        write_blocked;
  logic        error_start;
  logic        write_start;
  logic        read_start;

  logic        write_valid;                     // data-phase registers
  logic        read_valid;
  logic [7:0]  phase_index;
  logic [1:0]  read_page;
  logic [5:0]  read_offset;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_stripe_lines;
  logic        write_range_shift;
  logic        write_shadow;
  logic        write_specular;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [11:0] stripe_lines;
  logic [3:0]  range_shift;
  logic [9:0]  shadow_threshold;
  logic [9:0]  specular_threshold;
  logic [7:0]  spatial [25];
  logic [7:0]  range_weight [64];

  logic        commit_next;
  logic [1:0]  irq_status_next;

  // CORE STATE CROSSINGS
  sync_2ff u_sync_core_reset (
    .clk      (hclk),
    .data_in  (core_reset_state),
    .data_out (core_reset_seen)
  );

  sync_2ff u_sync_stripe_active (
    .clk      (hclk),
    .data_in  (stripe_active),
    .data_out (stripe_active_seen)
  );

  sync_2ff u_sync_frame_error (
    .clk      (hclk),
    .data_in  (frame_error_active),
    .data_out (frame_error_seen)
  );

  sync_2ff u_sync_disarmed (
    .clk      (hclk),
    .data_in  (disarmed),
    .data_out (disarmed_seen)
  );

  sync_2ff u_sync_copy_req (
    .clk      (hclk),
    .data_in  (copy_req),
    .data_out (copy_req_synced)
  );

  // The request takes two flops more than the core reset state beside it, so a core reset that
  // drops the request is seen before the fall and never clears COMMIT.
  always_ff @(posedge hclk) begin
    copy_req_delayed <= copy_req_synced;
    copy_req_seen <= copy_req_delayed;
  end

  always_ff @(posedge hclk) begin
    fabric_reset_state <= !hresetn;
  end

  // EVENT RECEIVERS
  // The receivers hold their events through the fabric's own reset and the two cycles after it,
  // and discard the toggles of a core seen in reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign receiver_hold = !hresetn | (settle_count != 2'd0);

  toggle_receiver u_stripe_done_receiver (
    .clk         (hclk),
    .toggle      (stripe_done_toggle),
    .hold        (receiver_hold),
    .discard     (core_reset_seen),
    .event_pulse (stripe_done_event)
  );

  toggle_receiver u_frame_error_receiver (
    .clk         (hclk),
    .toggle      (frame_error_toggle),
    .hold        (receiver_hold),
    .discard     (core_reset_seen),
    .event_pulse (frame_error_event)
  );

  // COPY HANDSHAKE
  // The fabric end opens no copy in the first six cycles after its own reset. The core drops a
  // request that met a reset of minimum length early enough for the second edge after the reset
  // to sample it low, but earlier samples can still be rising through the four request flops
  // when COMMIT is set again. The last of them leaves copy_req_seen on the fifth edge, so the
  // sixth cycle is margin.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_holdoff <= 3'd5;
    end else if (request_holdoff != 3'd0) begin
      request_holdoff <= request_holdoff - 3'd1;
    end
  end

  always_comb begin
    copy_state_next = copy_state;
    if (core_reset_seen) begin
      copy_state_next = COPY_IDLE;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (request_armed & copy_req_seen & commit_pending) begin
            copy_state_next = COPY_LOCK;
          end
        end
        COPY_LOCK: begin
          copy_state_next = COPY_HOLD;
        end
        COPY_HOLD: begin
          copy_state_next = COPY_ACK;
        end
        default: begin
          if (!copy_req_seen) begin
            copy_state_next = COPY_IDLE;
          end
        end
      endcase
    end
  end

  assign copy_open = copy_state != COPY_IDLE;
  assign commit_clear = (copy_state == COPY_ACK) & !copy_req_seen & !core_reset_seen;

  // The acknowledge rises two cycles after the last write that the copy can take, so the
  // table data has been still for two hclk cycles before the core sees it.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      copy_state <= COPY_IDLE;
      copy_ack <= 1'b0;
      request_armed <= 1'b0;
    end else begin
      copy_state <= copy_state_next;
      copy_ack <= copy_state_next == COPY_ACK;
      request_armed <= request_holdoff == 3'd0;
    end
  end

  // ADDRESS PHASE
  assign transfer = hsel & hready & htrans[1];
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign mapped = haddr[11:10] == 2'd0;
  assign page = haddr[9:8];
  assign offset = haddr[7:2];

  assign copied_address = mapped
                        & (((page == 2'd0) & (offset >= 6'd5) & (offset <= 6'd8))
                         | ((page == 2'd1) & (offset < 6'd25))
                         | (page == 2'd2));
  assign writable_address = copied_address
                          | (mapped & (page == 2'd0) & ((offset == 6'd1) | (offset == 6'd3) | (offset == 6'd4)));

  // A copied register is refused from the cycle in which COMMIT or the copy lock will be set.
  assign write_blocked = commit_next | (copy_state_next != COPY_IDLE);
  assign error_start = transfer & (!legal | (hwrite & copied_address & write_blocked));
  assign write_start = transfer & legal & hwrite & writable_address & !(copied_address & write_blocked);
  assign read_start = transfer & legal & !hwrite;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      data_ready <= 1'b1;
      hresp <= 1'b0;
    end else begin
      write_valid <= write_start;
      read_valid <= read_start & mapped;
      data_ready <= !error_start;
      hresp <= error_start | !data_ready;
    end
  end

  // hresetn is asserted asynchronously and released after an hclk edge, so HREADYOUT rises with
  // it. data_ready is 1 on the edge that releases it, so the release does not change HREADYOUT.
  assign hreadyout = data_ready | !hresetn;

  always_ff @(posedge hclk) begin
    if (write_start | read_start) begin
      phase_index <= haddr[9:2];
    end
  end

  // DATA PHASE WRITES
  assign write_ctrl = write_valid & (phase_index == 8'd1);
  assign write_irq_status = write_valid & (phase_index == 8'd3);
  assign write_irq_enable = write_valid & (phase_index == 8'd4);
  assign write_stripe_lines = write_valid & (phase_index == 8'd5);
  assign write_range_shift = write_valid & (phase_index == 8'd6);
  assign write_shadow = write_valid & (phase_index == 8'd7);
  assign write_specular = write_valid & (phase_index == 8'd8);

  assign commit_next = !commit_clear & (commit_pending | (write_ctrl & hwdata[1]));

  // An event wins over a clearing write in the same cycle.
  assign irq_status_next = {frame_error_event, stripe_done_event}
                         | (irq_status & ~(write_irq_status ? hwdata[1:0] : 2'b00));

  // REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      commit_pending <= 1'b0;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      stripe_lines <= 12'd16;
      range_shift <= 4'd0;
      shadow_threshold <= 10'd0;
      specular_threshold <= 10'd1023;
      irq <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= hwdata[0];
      end
      commit_pending <= commit_next;
      irq_status <= irq_status_next;
      if (write_irq_enable) begin
        irq_enable <= hwdata[1:0];
      end
      if (write_stripe_lines) begin
        stripe_lines <= hwdata[11:0];
      end
      if (write_range_shift) begin
        range_shift <= hwdata[3:0];
      end
      if (write_shadow) begin
        shadow_threshold <= hwdata[9:0];
      end
      if (write_specular) begin
        specular_threshold <= hwdata[9:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge hclk) begin
    for (int tap = 0; tap < 25; tap++) begin
      if (!hresetn) begin
        spatial[tap] <= 8'd0;
      end else if (write_valid & (phase_index == 8'(64 + tap))) begin
        spatial[tap] <= hwdata[7:0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    for (int index = 0; index < 64; index++) begin
      if (!hresetn) begin
        range_weight[index] <= 8'd0;
      end else if (write_valid & (phase_index == 8'(128 + index))) begin
        range_weight[index] <= hwdata[7:0];
      end
    end
  end

  // READS
  assign read_page = phase_index[7:6];
  assign read_offset = phase_index[5:0];

  always_comb begin
    hrdata = 32'd0;
    if (read_valid) begin
      case (read_page)
        2'd0: begin
          case (read_offset)
            6'd0: hrdata = ID_VALUE;
            6'd1: hrdata = {30'd0, commit_pending, ctrl_enable};
            6'd2: hrdata = {27'd0, disarmed_seen, frame_error_seen, commit_pending | copy_open, stripe_active_seen,
                            core_reset_seen};
            6'd3: hrdata = {30'd0, irq_status};
            6'd4: hrdata = {30'd0, irq_enable};
            6'd5: hrdata = {20'd0, stripe_lines};
            6'd6: hrdata = {28'd0, range_shift};
            6'd7: hrdata = {22'd0, shadow_threshold};
            6'd8: hrdata = {22'd0, specular_threshold};
            default: hrdata = 32'd0;
          endcase
        end
        2'd1: begin
          if (read_offset < 6'd25) begin
            hrdata = {24'd0, spatial[read_offset[4:0]]};
          end
        end
        2'd2: begin
          hrdata = {24'd0, range_weight[read_offset]};
        end
        default: begin
          hrdata = 32'd0;
        end
      endcase
    end
  end

  // TABLES TO THE CORE
  assign fabric_stripe_lines = stripe_lines;
  assign fabric_range_shift = range_shift;
  assign fabric_shadow_threshold = shadow_threshold;
  assign fabric_specular_threshold = specular_threshold;

  always_comb begin
    for (int tap = 0; tap < 25; tap++) begin
      fabric_spatial_table[8*tap +: 8] = spatial[tap];
    end
    for (int index = 0; index < 64; index++) begin
      fabric_range_table[8*index +: 8] = range_weight[index];
    end
  end

endmodule
