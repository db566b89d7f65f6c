// Four-state reset check of the partition

`timescale 1ns/1ps

module four_state_amp_model_tb;

  localparam realtime CLOCK_HALF = 3.759ns;
  localparam realtime RING_CLOCK_HALF = 20ns;
  localparam realtime RESET_START = 3ns;
  localparam realtime RESET_LENGTH = 240ns;
  localparam realtime SETTLE = 1ns;
  localparam int REPORT_LIMIT = 20;

  // Every input starts unknown, as after power-up.
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [23:0] in_data;
  logic in_valid;
  logic [23:0] ref_data;
  logic ref_valid;
  logic [23:0] out_data;
  logic out_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  amp_model dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Data inputs stay unknown when idle, or hold zero with +known_data.
  bit known_data;
  int failures;
  int reported;
  bit clk_armed;
  bit ring_armed;
  bit samples_sent;
  bit ring_sent;
  bit output_seen;
  bit ring_seen;
  logic [23:0] outputs [$];
  logic [7:0] ring_bytes [$];

  task automatic fail(input string message);
    failures++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $error("%t: %s", $realtime, message);
    end
  endtask

  // clocks
  initial begin
    #1ns;
    clk = 1'b0;
    forever #CLOCK_HALF clk = ~clk;
  end

  initial begin
    #1ns;
    ring_clk = 1'b0;
    forever #RING_CLOCK_HALF ring_clk = ~ring_clk;
  end

  // Arm each domain's checks at its first rising edge after the reset is asserted.
  initial begin
    wait (rst_n === 1'b0);
    @(posedge clk);
    clk_armed = 1'b1;
  end

  initial begin
    wait (ring_rst_n === 1'b0);
    @(posedge ring_clk);
    ring_armed = 1'b1;
  end

  // check the clk-domain outputs after every clk edge
  always @(clk) begin
    #SETTLE;
    if (clk_armed) begin
      if ($isunknown(out_valid)) begin
        fail($sformatf("out_valid is %b", out_valid));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b", scan_out));
      end
      if ($isunknown(out_data)) begin
        fail($sformatf("out_data is %h", out_data));
      end
      if (!samples_sent && out_valid === 1'b1) begin
        fail("out_valid rose with no sample sent");
      end
      if (clk === 1'b1 && out_valid === 1'b1) begin
        output_seen = 1'b1;
        outputs.push_back(out_data);
      end
      if (!output_seen && out_data !== 24'd0) begin
        fail($sformatf("out_data is %h before the first sample", out_data));
      end
    end
  end

  // check the ring outputs after every ring_clk edge
  always @(ring_clk) begin
    #SETTLE;
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end
      if ($isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is %h", ring_out_data));
      end
      if (!ring_sent && ring_out_valid === 1'b1) begin
        fail("ring_out_valid rose with no packet sent");
      end
      if (ring_clk === 1'b1 && ring_out_valid === 1'b1) begin
        ring_seen = 1'b1;
        ring_bytes.push_back(ring_out_data);
      end
      if (!ring_seen && ring_out_data !== 8'd0) begin
        fail($sformatf("ring_out_data is %h before the first byte", ring_out_data));
      end
    end
  end

  // send one packet, a byte per ring_clk cycle
  task automatic send_packet(input logic [63:0] packet);
    ring_sent = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[63 - 8*i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = known_data ? 8'd0 : 8'bx;
  endtask

  // wait for a packet at ring_out and compare it
  task automatic expect_packet(input string name, input logic [63:0] expected);
    logic [63:0] received;
    repeat (20) @(negedge ring_clk);
    if (ring_bytes.size() != 8) begin
      fail($sformatf("%s: %0d bytes came back, 8 expected", name, ring_bytes.size()));
    end else begin
      for (int i = 0; i < 8; i++) begin
        received[63 - 8*i -: 8] = ring_bytes[i];
      end
      if (received !== expected) begin
        fail($sformatf("%s: received %h, expected %h", name, received, expected));
      end else begin
        $display("%t: %s came back as %h", $realtime, name, received);
      end
    end
    ring_bytes.delete();
  endtask

  initial begin
    logic [23:0] samples [2];

    $timeformat(-9, 3, " ns", 0);
    known_data = $test$plusargs("known_data");
    samples[0] = 24'h123_f9c;
    samples[1] = 24'h8a0_05e;

    // hold every input unknown for a moment
    #RESET_START;

    // assert both resets and select functional mode
    $display("%t: resets asserted, mode pins at functional, other inputs unknown", $realtime);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // release both resets after the minimum length and go idle
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_valid = 1'b0;
    ref_valid = 1'b0;
    ring_in_valid = 1'b0;
    if (known_data) begin
      in_data = 24'd0;
      ref_data = 24'd0;
      ring_in_data = 8'd0;
      $display("%t: resets released, valids low, data inputs at zero", $realtime);
    end else begin
      $display("%t: resets released, valids low, data inputs left unknown", $realtime);
    end

    // idle past both synchronizers
    repeat (6) @(negedge ring_clk);
    $display("%t: idle after reset, outputs known so far: %0s", $realtime, failures == 0 ? "yes" : "no");

    // write drive_gain with its reset value, then fetch the result
    send_packet(64'h40_0003_00001000_00);
    expect_packet("write", 64'h60_0003_00001000_01);
    send_packet(64'hc0_0000_00000000_00);
    expect_packet("fetch", 64'he0_0003_00001000_02);

    // send two samples at the steady rate of one every two edges
    @(negedge clk);
    samples_sent = 1'b1;
    for (int s = 0; s < 2; s++) begin
      in_valid = 1'b1;
      in_data = samples[s];
      @(negedge clk);
      in_valid = 1'b0;
      in_data = known_data ? 24'd0 : 24'bx;
      @(negedge clk);
    end
    $display("%t: two samples sent", $realtime);

    // the partition is the identity after reset
    repeat (30) @(negedge clk);
    if (outputs.size() != 2) begin
      fail($sformatf("%0d output samples, 2 expected", outputs.size()));
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (outputs[s] !== samples[s]) begin
          fail($sformatf("output sample %0d is %h, expected %h", s, outputs[s], samples[s]));
        end else begin
          $display("%t: output sample %0d is %h", $realtime, s, outputs[s]);
        end
      end
    end

    // let the outputs sit idle a while longer
    repeat (4) @(negedge ring_clk);
    if (failures == 0) begin
      $display("FOUR-STATE PASS: amp_model");
    end else begin
      $display("FOUR-STATE FAIL: amp_model, %0d problems", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    fail("watchdog expired");
    $display("FOUR-STATE FAIL: amp_model, watchdog");
    $finish;
  end

endmodule
