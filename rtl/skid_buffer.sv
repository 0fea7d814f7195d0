// Two-entry input skid buffer whose ready comes from a flop, held low by the reset.
module skid_buffer #(
  parameter int WIDTH = 62
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             allow,     // ready may be raised for the next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_reg;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             head_load;
  logic             tail_load;

  // The reset is asserted asynchronously, so ready falls with it and no beat is taken on an edge
  // at which the reset is active.
  assign in_ready = ready_reg & !reset;
  assign push = in_valid & in_ready;
  assign out_valid = count != 2'd0;

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push & !out_pop) begin
      count_next = count + 2'd1;
    end else if (!push & out_pop) begin
      count_next = count - 2'd1;
    end
  end

  // The ready for the next cycle already counts this cycle's push and pop, so a beat that
  // is offered while ready is high always finds an entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      count <= count_next;
      ready_reg <= allow & (count_next != 2'd2);
    end
  end

  // ENTRIES
  assign head_load = (push & ((count == 2'd0) | out_pop)) | (out_pop & (count == 2'd2));
  assign tail_load = push & !out_pop & (count == 2'd1);

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= (count == 2'd2) ? tail_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_data <= in_data;
    end
  end

endmodule
