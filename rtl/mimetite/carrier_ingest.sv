// Carrier ingest control

module carrier_ingest (
  input  logic clk,
  input  logic reset_n,
  input  logic car_valid,
  output logic write_valid,
  output logic write_phase,
  output logic read_valid,
  output logic combine_valid,
  output logic combine_phase
);

  logic [5:0] beat_valid;
  logic [5:0] beat_phase;

  // Index k holds the beat sampled k edges earlier. A beat is phase 1 only when the beat before it
  // was an accepted phase-0 beat, so one idle cycle or a reset realigns the pairs.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= '0;
      beat_phase <= '0;
    end else begin
      beat_valid <= {beat_valid[4:0], car_valid};
      beat_phase <= {beat_phase[4:0], car_valid & beat_valid[0] & ~beat_phase[0]};
    end
  end

  // pin register, delay write
  assign write_valid = beat_valid[0];
  assign write_phase = beat_phase[0];

  // delay read
  assign read_valid = beat_valid[1];

  // combiners
  assign combine_valid = beat_valid[5];
  assign combine_phase = beat_phase[5];

endmodule
