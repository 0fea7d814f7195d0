// Stream output: six pixels a beat into the output FIFO and onto the output port.
module stream_out #(
  parameter int DEPTH = 4              // beats; the window's credits must be 6 * DEPTH
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        pixel_valid,
  input  logic [9:0]  pixel_value,
  input  logic        pixel_first,
  input  logic        pixel_line_end,
  input  logic        pixel_stripe_end,
  input  logic        blend_busy,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast,
  output logic        out_tuser,

  output logic        beat_pop,
  output logic        datapath_busy,
  output logic        stripe_done
);

  // The head register is one of the DEPTH beats, so the store holds DEPTH - 1.
  localparam int STORE        = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS   = $clog2(STORE + 1);
  localparam int ENTRY_BITS   = 63;

  // BEAT PACKING
  logic [2:0]            packed_count;
  logic [9:0]            packed_pixel [5];
  logic                  packed_first;
  logic                  packed_line_end;
  logic                  packed_stripe_end;
  logic                  beat_complete;
  logic [ENTRY_BITS-1:0] beat_entry;

  assign beat_complete = pixel_valid & (packed_count == 3'd5);

  assign beat_entry = {packed_stripe_end | pixel_stripe_end,
                       packed_first | pixel_first,
                       packed_line_end | pixel_line_end,
                       pixel_value,
                       packed_pixel[4],
                       packed_pixel[3],
                       packed_pixel[2],
                       packed_pixel[1],
                       packed_pixel[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      packed_count <= 3'd0;
    end else if (pixel_valid) begin
      packed_count <= beat_complete ? 3'd0 : packed_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 5; position++) begin
      if (pixel_valid && packed_count == 3'(position)) begin
        packed_pixel[position] <= pixel_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      packed_first      <= (packed_first & (packed_count != 3'd0)) | pixel_first;
      packed_line_end   <= (packed_line_end & (packed_count != 3'd0)) | pixel_line_end;
      packed_stripe_end <= (packed_stripe_end & (packed_count != 3'd0)) | pixel_stripe_end;
    end
  end

  // BEAT STORE
  logic [ENTRY_BITS-1:0]   store_entry [STORE];
  logic [POINTER_BITS-1:0] store_read;
  logic [POINTER_BITS-1:0] store_write;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    store_empty;
  logic                    head_valid;
  logic                    head_open;
  logic                    take_store;
  logic                    take_beat;
  logic                    store_push;

  assign store_empty = store_count == '0;
  assign head_open   = ~head_valid | out_tready;
  assign take_store  = head_open & ~store_empty;
  assign take_beat   = head_open & store_empty & beat_complete;
  assign store_push  = beat_complete & ~take_beat;

  always_ff @(posedge clk) begin
    if (store_push) begin
      store_entry[store_write] <= beat_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_read  <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        store_write <= (store_write == POINTER_BITS'(STORE - 1)) ? '0 : store_write + 1'b1;
      end
      if (take_store) begin
        store_read <= (store_read == POINTER_BITS'(STORE - 1)) ? '0 : store_read + 1'b1;
      end
      if (store_push != take_store) begin
        store_count <= store_push ? store_count + 1'b1 : store_count - 1'b1;
      end
    end
  end

  // HEAD REGISTER
  logic [59:0] head_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= ~store_empty | beat_complete;
    end
  end

  // The reset is asserted asynchronously, so out_tvalid falls with it and no beat is offered
  // while the reset is active.
  assign out_tvalid = head_valid & ~reset;

  // The marker bits drive out_tlast and out_tuser, so they are reset to keep those ports known
  // before the first beat.
  logic [ENTRY_BITS-61:0] head_markers;

  always_ff @(posedge clk) begin
    if (take_store) begin
      head_entry <= store_entry[store_read][59:0];
    end else if (take_beat) begin
      head_entry <= beat_entry[59:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_markers <= '0;
    end else if (take_store) begin
      head_markers <= store_entry[store_read][ENTRY_BITS-1:60];
    end else if (take_beat) begin
      head_markers <= beat_entry[ENTRY_BITS-1:60];
    end
  end

  assign out_tdata = {4'd0, head_entry[59:0]};
  assign out_tlast = head_markers[0];
  assign out_tuser = head_markers[1];

  // EVENTS
  // Both are registered so that out_tready ends at flops next to the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_pop    <= 1'b0;
      stripe_done <= 1'b0;
    end else begin
      beat_pop    <= out_tvalid & out_tready;
      stripe_done <= out_tvalid & out_tready & head_markers[2];
    end
  end

  assign datapath_busy = blend_busy | head_valid | ~store_empty | (packed_count != 3'd0);

endmodule
