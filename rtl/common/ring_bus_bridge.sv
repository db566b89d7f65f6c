// Bus side of the register crossing

module ring_bus_bridge (
  input  logic clk,
  input  logic reset_n,
  input  logic request,
  input  logic held_write,
  input  logic [15:0] held_address,
  input  logic [31:0] held_data,
  output logic acknowledge,
  output logic access_ok,
  output logic [31:0] access_read_data,
  output logic bus_valid,
  output logic bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic bus_done,
  input  logic bus_ok,
  input  logic [31:0] bus_read_data
);

  logic request_seen;
  logic access_start;
  logic access_end;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .reset_n(reset_n),
    .d(request),
    .q(request_seen)
  );

  assign access_start = request_seen && !bus_valid && !acknowledge;
  assign access_end = bus_valid && bus_done;

  // take the held command into the clk domain
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bus_write <= 1'b0;
      bus_address <= '0;
      bus_write_data <= '0;
    end else if (access_start) begin
      bus_write <= held_write;
      bus_address <= held_address;
      bus_write_data <= held_data;
    end
  end

  // hold the access until the register block answers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else if (access_start) begin
      bus_valid <= 1'b1;
    end else if (access_end) begin
      bus_valid <= 1'b0;
    end
  end

  // acknowledge until the request falls
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (access_end) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Keep the answer for the ring side. These registers have no reset so that an answer taken just
  // before a clk reset still reaches the ring.
  always_ff @(posedge clk) begin
    if (access_end) begin
      access_ok <= bus_ok;
      access_read_data <= bus_read_data;
    end
  end

endmodule
