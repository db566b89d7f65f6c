// Ring side of the register crossing

module ring_request
  import mimetite_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset_n,
  input  logic clk_reset_n,
  input  logic start,
  input  logic command_write,
  input  logic [15:0] command_address,
  input  logic [31:0] command_data,
  output logic request,
  output logic held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_data,
  input  logic acknowledge,
  input  logic access_ok,
  input  logic [31:0] access_read_data,
  output logic clk_ready,
  output logic pending,
  output logic [1:0] result_status,
  output logic [15:0] result_address,
  output logic [31:0] result_data
);

  logic acknowledge_seen;
  logic result_ok;
  logic [31:0] read_data;

  // see the clk domain reset from the ring side
  synchronizer #(.WIDTH(1)) u_clk_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .d(clk_reset_n),
    .q(clk_ready)
  );

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Hold the command for the clk side. These registers have no reset because a ring reset can
  // arrive while the clk side is still reading them.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_write <= command_write;
      held_address <= command_address;
      held_data <= command_data;
    end
  end

  assign pending = result_status == STATUS_PENDING[1:0];

  // run the four-phase handshake
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
      result_status <= STATUS_NONE[1:0];
      result_ok <= 1'b0;
      read_data <= '0;
    end else if (start) begin
      request <= 1'b1;
      result_status <= STATUS_PENDING[1:0];
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      result_ok <= access_ok;
      read_data <= access_read_data;
    end else if (request && !clk_ready) begin
      request <= 1'b0;
      result_ok <= 1'b0;
      result_status <= STATUS_REFUSED[1:0];
    end else if (pending && !request && !acknowledge_seen) begin
      result_status <= result_ok ? STATUS_APPLIED[1:0] : STATUS_REFUSED[1:0];
    end
  end

  assign result_address = held_address;

  // return read data only for an applied read
  assign result_data = (result_ok && !held_write) ? read_data : held_data;

endmodule
