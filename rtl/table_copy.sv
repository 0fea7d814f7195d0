// Table copy: the core's working copy of the tables and the core end of the crossings.
module table_copy (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            copy_request,           // stripe start handshake
  output logic            tables_ready,
  input  logic            stripe_done,
  input  logic            frame_error_event,

  output logic            core_reset_state,       // core_clk flops, synchronised on hclk
  output logic            copy_req,
  output logic            stripe_done_toggle,
  output logic            frame_error_toggle,

  input  logic            fabric_reset_state,     // hclk flops
  input  logic            copy_ack,
  input  logic            ctrl_enable,
  input  logic            commit_pending,
  input  logic [11:0]     fabric_stripe_lines,
  input  logic [3:0]      fabric_range_shift,
  input  logic [9:0]      fabric_shadow_threshold,
  input  logic [9:0]      fabric_specular_threshold,
  input  logic [25*8-1:0] fabric_spatial_table,
  input  logic [64*8-1:0] fabric_range_table,

  output logic            enable,
  output logic [11:0]     stripe_lines,
  output logic [3:0]      range_shift,
  output logic [9:0]      shadow_threshold,
  output logic [9:0]      specular_threshold,
  output logic [25*8-1:0] spatial_table,
  output logic [64*8-1:0] range_table
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,      // waiting for the acknowledge low and the fabric out of reset
    STATE_REQUEST,
    STATE_RELEASE,
    STATE_READY
  } state_t;

  logic   fabric_reset_seen;
  logic   copy_ack_synced;
  logic   copy_ack_delayed;
  logic   copy_ack_seen;
  logic   commit_seen;
  logic   root_enable;
  logic   unit_clk;

  state_t state;
  state_t state_next;
  logic   copy_valid;
  logic   abandon;
  logic   load;

  // CROSSINGS
  sync_2ff u_sync_fabric_reset (
    .clk      (clk),
    .data_in  (fabric_reset_state),
    .data_out (fabric_reset_seen)
  );

  sync_2ff u_sync_copy_ack (
    .clk      (clk),
    .data_in  (copy_ack),
    .data_out (copy_ack_synced)
  );

  // The acknowledge takes two flops more than the fabric reset state beside it, so a fabric
  // reset that drops the acknowledge is always seen first. The skew bound between the two is
  // in the constraints.
  always_ff @(posedge clk) begin
    copy_ack_delayed <= copy_ack_synced;
    copy_ack_seen <= copy_ack_delayed;
  end

  sync_2ff u_sync_enable (
    .clk      (clk),
    .data_in  (ctrl_enable),
    .data_out (enable)
  );

  sync_2ff u_sync_commit (
    .clk      (clk),
    .data_in  (commit_pending),
    .data_out (commit_seen)
  );

  always_ff @(posedge clk) begin
    core_reset_state <= reset;
  end

  // EVENT TOGGLES
  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_done_toggle <= 1'b0;
      frame_error_toggle <= 1'b0;
    end else begin
      stripe_done_toggle <= stripe_done_toggle ^ stripe_done;
      frame_error_toggle <= frame_error_toggle ^ frame_error_event;
    end
  end

  // ROOT CLOCK GATE
  always_ff @(posedge clk) begin
    root_enable <= reset | copy_request | (state != STATE_IDLE);
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // COPY HANDSHAKE
  // A stripe start copies when COMMIT is seen, and otherwise goes ahead only on a working copy
  // that an earlier copy loaded. A request waits for the acknowledge to be low, because one
  // raised before a core reset can still be high when the reset ends. A fabric reset abandons
  // the copy, and the stripe start then waits for the next COMMIT.
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (copy_request & commit_seen) begin
          state_next = STATE_START;
        end else if (copy_request & copy_valid) begin
          state_next = STATE_READY;
        end
      end
      STATE_START: begin
        if (!commit_seen) begin
          state_next = STATE_IDLE;
        end else if (!copy_ack_seen & !fabric_reset_seen) begin
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (fabric_reset_seen) begin
          state_next = STATE_IDLE;
        end else if (copy_ack_seen) begin
          state_next = STATE_RELEASE;
        end
      end
      STATE_RELEASE: begin
        if (fabric_reset_seen) begin
          state_next = STATE_IDLE;
        end else if (!copy_ack_seen) begin
          state_next = STATE_READY;
        end
      end
      STATE_READY: begin
        if (!copy_request) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign load = (state == STATE_REQUEST) & copy_ack_seen & !fabric_reset_seen;
  assign abandon = ((state == STATE_START) & !commit_seen)
                 | (((state == STATE_REQUEST) | (state == STATE_RELEASE)) & fabric_reset_seen);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      copy_req <= 1'b0;
      tables_ready <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      state <= state_next;
      copy_req <= state_next == STATE_REQUEST;
      tables_ready <= state_next == STATE_READY;
      if (abandon) begin
        copy_valid <= 1'b0;
      end else if ((state == STATE_RELEASE) & !copy_ack_seen) begin
        copy_valid <= 1'b1;
      end
    end
  end

  // WORKING COPY
  // The fabric data is still while the acknowledge is high, and load follows from its
  // synchroniser. A copy of zero lines keeps the previous height.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      stripe_lines <= 12'd16;
      range_shift <= 4'd0;
      shadow_threshold <= 10'd0;
      specular_threshold <= 10'd1023;
      spatial_table <= '0;
      range_table <= '0;
    end else if (load) begin
      if (fabric_stripe_lines != 12'd0) begin
        stripe_lines <= fabric_stripe_lines;
      end
      range_shift <= fabric_range_shift;
      shadow_threshold <= fabric_shadow_threshold;
      specular_threshold <= fabric_specular_threshold;
      spatial_table <= fabric_spatial_table;
      range_table <= fabric_range_table;
    end
  end

endmodule
