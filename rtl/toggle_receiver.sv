// Event receiver: turns a toggle from the other clock domain into a one-cycle pulse.
module toggle_receiver (
  input  logic clk,
  input  logic toggle,
  input  logic hold,          // the receiver's own reset and settle cycles
  input  logic discard,       // the sender is seen in reset
  output logic event_pulse
);

  logic toggle_seen;
  logic toggle_delayed;
  logic toggle_late;
  logic reference;

  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (toggle),
    .data_out (toggle_seen)
  );

  // Two extra stages let the sender's reset state, crossing beside the toggle, arrive first. A
  // reset of the sender clears the toggle on the edge that raises its reset state, and the two
  // can reach their synchronisers up to a cycle apart and resolve a cycle apart again.
  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_seen;
    toggle_late <= toggle_delayed;
  end

  // While the sender is seen in reset, the reference follows the toggle with no event, since the
  // sender's reset clears its toggle. Through the receiver's own reset and settle cycles the
  // reference is kept, so that a toggle that arrives then raises its event once they are over.
  always_ff @(posedge clk) begin
    if (discard | !hold) begin
      reference <= toggle_late;
    end
  end

  assign event_pulse = (toggle_late != reference) & !hold & !discard;

endmodule
