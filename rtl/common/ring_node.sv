// Configuration ring node

module ring_node
  import mimetite_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset_n,
  input  logic clk,
  input  logic reset_n,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  output logic bus_valid,
  output logic bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic bus_done,
  input  logic bus_ok,
  input  logic [31:0] bus_read_data
);

  logic previous_valid;
  logic framed;
  logic aligned;
  logic accept;
  logic [2:0] position;
  logic header_byte;
  logic status_byte;

  logic [1:0] header_opcode;
  logic header_executed;
  logic [4:0] header_hop;
  logic header_command;
  logic header_target;
  logic [7:0] header_out;

  logic [1:0] packet_opcode;
  logic [1:0] fetch_status;
  logic target_command;
  logic target_fetch;
  logic [47:0] assembly;
  logic [7:0] command_status;
  logic [7:0] fetch_byte;
  logic [7:0] out_byte;
  logic start;

  logic request;
  logic acknowledge;
  logic held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic access_ok;
  logic [31:0] access_read_data;
  logic clk_ready;
  logic pending;
  logic [1:0] result_status;
  logic [15:0] result_address;
  logic [31:0] result_data;

  // Track valid with no reset, so that a low valid seen during ring reset frames the node.
  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  // frame after the first low valid
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      framed <= 1'b0;
    end else if (!previous_valid) begin
      framed <= 1'b1;
    end
  end

  assign aligned = framed || !previous_valid;
  assign accept = ring_in_valid && aligned;

  // count bytes within a packet
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      position <= '0;
    end else if (ring_in_valid) begin
      position <= position + 3'd1;
    end else begin
      position <= '0;
    end
  end

  assign header_byte = position == 3'd0;
  assign status_byte = position == 3'd7;

  // decode the header
  assign header_opcode = ring_in_data[7:6];
  assign header_executed = ring_in_data[5];
  assign header_hop = ring_in_data[4:0];
  assign header_command = header_opcode != OPCODE_NOOP && !header_executed;
  assign header_target = header_command && header_hop == '0;

  always_comb begin
    header_out = ring_in_data;
    if (header_target) begin
      header_out[5] = 1'b1;
    end else if (header_command) begin
      header_out[4:0] = header_hop - 5'd1;
    end
  end

  // Remember the packet kind and the result status at the header. A fetch answers with the status
  // taken here, so its data bytes and status byte always describe the same result.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      packet_opcode <= OPCODE_NOOP;
      fetch_status <= STATUS_NONE[1:0];
    end else if (accept && header_byte) begin
      packet_opcode <= header_target ? header_opcode : OPCODE_NOOP;
      fetch_status <= result_status;
    end
  end

  assign target_command = packet_opcode == OPCODE_WRITE || packet_opcode == OPCODE_READ;
  assign target_fetch = packet_opcode == OPCODE_FETCH;

  // collect address and data bytes
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      assembly <= '0;
    end else if (accept && !header_byte && !status_byte) begin
      assembly <= {assembly[39:0], ring_in_data};
    end
  end

  // answer a command at its status byte
  always_comb begin
    if (pending) begin
      command_status = STATUS_BUSY;
    end else if (!clk_ready) begin
      command_status = STATUS_REFUSED;
    end else begin
      command_status = STATUS_PENDING;
    end
  end

  assign start = accept && status_byte && target_command && !pending && clk_ready;

  // Replace fetch bytes with the stored result. They read as zero while no result is available
  // (status none or pending).
  always_comb begin
    case (position)
      3'd1: fetch_byte = result_address[15:8];
      3'd2: fetch_byte = result_address[7:0];
      3'd3: fetch_byte = result_data[31:24];
      3'd4: fetch_byte = result_data[23:16];
      3'd5: fetch_byte = result_data[15:8];
      default: fetch_byte = result_data[7:0];
    endcase
    if (!fetch_status[1]) begin
      fetch_byte = 8'd0;
    end
  end

  // select the outgoing byte
  always_comb begin
    out_byte = ring_in_data;
    if (header_byte) begin
      out_byte = header_out;
    end else if (status_byte) begin
      if (target_fetch) begin
        out_byte = {6'd0, fetch_status};
      end else if (target_command) begin
        out_byte = command_status;
      end
    end else if (target_fetch) begin
      out_byte = fetch_byte;
    end
  end

  // register the ring output, holding data while valid is low
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= accept;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
    end else if (accept) begin
      ring_out_data <= out_byte;
    end
  end

  // ring side of the crossing
  ring_request u_request (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .clk_reset_n(reset_n),
    .start(start),
    .command_write(packet_opcode == OPCODE_WRITE),
    .command_address(assembly[47:32]),
    .command_data(assembly[31:0]),
    .request(request),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .acknowledge(acknowledge),
    .access_ok(access_ok),
    .access_read_data(access_read_data),
    .clk_ready(clk_ready),
    .pending(pending),
    .result_status(result_status),
    .result_address(result_address),
    .result_data(result_data)
  );

  // clk side of the crossing
  ring_bus_bridge u_bridge (
    .clk(clk),
    .reset_n(reset_n),
    .request(request),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .acknowledge(acknowledge),
    .access_ok(access_ok),
    .access_read_data(access_read_data),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_ok(bus_ok),
    .bus_read_data(bus_read_data)
  );

endmodule
