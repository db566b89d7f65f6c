// Ring crossing stability checks

module ring_crossing_checks (
  input logic ring_clk,
  input logic ring_reset_n,
  input logic clk,
  input logic reset_n,
  input logic request,
  input logic acknowledge_seen,
  input logic command_capture,
  input logic [48:0] command,
  input logic acknowledge,
  input logic answer_capture,
  input logic [32:0] answer
);

  // The constraints drop the hold checks of both crossings. They rest on these properties: a register
  // that takes the other clock's data loads it only while that data is stable.

  // command, ring side: no load from the request's rise until the acknowledge is seen low again
  command_held: assert property (
    @(posedge ring_clk) disable iff (!ring_reset_n)
    request || acknowledge_seen |=> $stable(command)
  ) else $error("%m: held command changed within the handshake");

  // command, clk side: one value from two edges before the bus registers take it to one edge after
  command_settled: assert property (
    @(posedge clk) disable iff (!reset_n)
    command_capture |=> command === $past(command) && command === $past(command, 2) && command === $past(command, 3)
  ) else $error("%m: bus registers took a command that was not stable");

  // answer, clk side: no load while the acknowledge is up
  answer_held: assert property (
    @(posedge clk) disable iff (!reset_n)
    acknowledge |=> $stable(answer)
  ) else $error("%m: held answer changed while acknowledged");

  // answer, ring side: one value from two edges before the result registers take it to one edge after
  answer_settled: assert property (
    @(posedge ring_clk) disable iff (!ring_reset_n)
    answer_capture |=> answer === $past(answer) && answer === $past(answer, 2) && answer === $past(answer, 3)
  ) else $error("%m: result registers took an answer that was not stable");

  // Count the transfers checked. The run script expects one line from every ring node, because a
  // bind whose target is renamed is dropped without a message.
  int commands_taken = 0;
  int answers_taken = 0;

  always @(posedge clk) begin
    if (reset_n && command_capture) commands_taken++;
  end

  always @(posedge ring_clk) begin
    if (ring_reset_n && answer_capture) answers_taken++;
  end

  final $display("ring crossing checks: %m: %0d commands and %0d answers taken", commands_taken, answers_taken);

endmodule

// every ring node of both levels
bind ring_node ring_crossing_checks u_crossing_checks (
  .ring_clk(ring_clk),
  .ring_reset_n(ring_reset_n),
  .clk(clk),
  .reset_n(reset_n),
  .request(request),
  .acknowledge_seen(u_request.acknowledge_seen),
  .command_capture(u_bridge.access_start),
  .command({held_write, held_address, held_data}),
  .acknowledge(acknowledge),
  .answer_capture(request && u_request.acknowledge_seen),
  .answer({access_ok, access_read_data})
);
