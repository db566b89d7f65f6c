// Partition register block

module amp_register_block
  import mimetite_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(NUM_COEFFICIENTS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic bus_valid,
  input  logic bus_write,
  input  logic [15:0] bus_address,
  input  logic [15:0] bus_write_data,
  output logic bus_done,
  output logic bus_ok,
  output logic [31:0] bus_read_data,
  input  logic [INDEX_WIDTH-1:0] coefficient_index,
  input  logic [31:0] coefficient_read_data,
  output logic coefficient_write,
  output logic lms_enable,
  output logic [3:0] mu_shift,
  output logic [7:0] align_delay,
  output logic [15:0] drive_gain
);

  logic configuration_address;
  logic coefficient_address;
  logic coefficient_turn;
  logic configuration_write;
  logic align_clk;
  logic gain_clk;

  // decode the partition map
  assign configuration_address = bus_address[15:2] == 14'd0;
  assign coefficient_address = (bus_address[15:8] == 8'h01)
                               && (bus_address[7:0] < 8'(NUM_COEFFICIENTS));
  assign coefficient_turn = bus_address[7:0] == 8'(coefficient_index);

  // A coefficient access waits for the updater's turn at that coefficient, so that it shares the
  // updater's read and write port. The wait is shorter than one sweep.
  assign bus_done = bus_valid && (!coefficient_address || coefficient_turn);
  assign bus_ok = configuration_address || coefficient_address;
  assign configuration_write = bus_done && bus_write && configuration_address;
  assign coefficient_write = bus_done && bus_write && coefficient_address;

  // answer reads, with zero for unmapped addresses and unused bits
  always_comb begin
    bus_read_data = '0;
    if (coefficient_address) begin
      bus_read_data = coefficient_read_data;
    end else if (configuration_address) begin
      case (bus_address[1:0])
        2'd0: bus_read_data[0] = lms_enable;
        2'd1: bus_read_data[3:0] = mu_shift;
        2'd2: bus_read_data[7:0] = align_delay;
        default: bus_read_data[15:0] = drive_gain;
      endcase
    end
  end

  // write the narrow controls
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lms_enable <= 1'b0;
      mu_shift <= 4'd8;
    end else if (configuration_write) begin
      if (bus_address[1:0] == 2'd0) begin
        lms_enable <= bus_write_data[0];
      end
      if (bus_address[1:0] == 2'd1) begin
        mu_shift <= bus_write_data[3:0];
      end
    end
  end

  // write the alignment delay
  // Open the gate during reset too, so that a simulator that sees no falling edge
  // of the reset still loads the reset values.
  clock_gate u_align_gate (
    .clk(clk),
    .enable(~reset_n | (configuration_write && bus_address[1:0] == 2'd2)),
    .test_enable(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk or negedge reset_n) begin
    if (!reset_n) begin
      align_delay <= '0;
    end else begin
      align_delay <= bus_write_data[7:0];
    end
  end

  // write the drive gain
  clock_gate u_gain_gate (
    .clk(clk),
    .enable(~reset_n | (configuration_write && bus_address[1:0] == 2'd3)),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge reset_n) begin
    if (!reset_n) begin
      drive_gain <= 16'h1000;
    end else begin
      drive_gain <= bus_write_data[15:0];
    end
  end

endmodule
