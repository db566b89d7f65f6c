// Four-state reset check of the top level

`timescale 1ns/1ps

module four_state_mimetite_tb;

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
  logic [143:0] car_data;
  logic car_valid;
  logic [95:0] ref_data;
  logic [3:0] ref_valid;
  logic [95:0] out_data;
  logic [3:0] out_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  mimetite dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .car_data(car_data),
    .car_valid(car_valid),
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
  bit carriers_sent;
  bit ring_sent;
  bit [3:0] port_seen;
  bit ring_seen;
  int port_samples [4];
  logic [23:0] port_last [4];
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
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(out_data[24*p +: 24])) begin
          fail($sformatf("out_data of port %0d is %h", p, out_data[24*p +: 24]));
        end
        if (!carriers_sent && out_valid[p] === 1'b1) begin
          fail($sformatf("out_valid of port %0d rose with no carrier sent", p));
        end
        if (clk === 1'b1 && out_valid[p] === 1'b1) begin
          port_seen[p] = 1'b1;
          port_samples[p]++;
          port_last[p] = out_data[24*p +: 24];
        end
        if (!port_seen[p] && out_data[24*p +: 24] !== 24'd0) begin
          fail($sformatf("out_data of port %0d is %h before its first sample", p, out_data[24*p +: 24]));
        end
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

  // combine three faded lanes at the reset shift of 2
  function automatic logic [11:0] combine(input int a, input int b, input int c);
    int sum;
    int result;
    sum = a + b + c;
    result = (sum + 2) >>> 2;
    if (result > 2047) begin
      result = 2047;
    end
    if (result < -2048) begin
      result = -2048;
    end
    return result[11:0];
  endfunction

  // sample of lane l in beat b
  function automatic int lane_i(input int l, input int b);
    return 37 * (l + 1) + 500 * b;
  endfunction

  function automatic int lane_q(input int l, input int b);
    return -23 * (l + 1) - 300 * b;
  endfunction

  initial begin
    logic [23:0] expected [4];

    $timeformat(-9, 3, " ns", 0);
    known_data = $test$plusargs("known_data");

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
    car_valid = 1'b0;
    ref_valid = '0;
    ring_in_valid = 1'b0;
    if (known_data) begin
      car_data = 144'd0;
      ref_data = 96'd0;
      ring_in_data = 8'd0;
      $display("%t: resets released, valids low, data inputs at zero", $realtime);
    end else begin
      $display("%t: resets released, valids low, data inputs left unknown", $realtime);
    end

    // idle past both synchronizers
    repeat (6) @(negedge ring_clk);
    $display("%t: idle after reset, outputs known so far: %0s", $realtime, failures == 0 ? "yes" : "no");

    // write drive_gain of u_amp3 (hop 4) with its reset value, then fetch the result
    send_packet(64'h44_0003_00001000_00);
    expect_packet("write to hop 4", 64'h60_0003_00001000_01);
    send_packet(64'hc4_0000_00000000_00);
    expect_packet("fetch from hop 4", 64'he0_0003_00001000_02);

    // send one carrier pair with known data
    @(negedge clk);
    carriers_sent = 1'b1;
    for (int b = 0; b < 2; b++) begin
      car_valid = 1'b1;
      for (int l = 0; l < 6; l++) begin
        car_data[24*l +: 24] = {12'(lane_i(l, b)), 12'(lane_q(l, b))};
      end
      @(negedge clk);
    end
    car_valid = 1'b0;
    car_data = known_data ? 144'd0 : 144'bx;
    $display("%t: carrier pair sent", $realtime);

    // Phase 0 reaches ports 0 (lanes 0 to 2) and 1 (lanes 3 to 5), phase 1 ports 2 and 3,
    // and every partition is the identity after reset.
    for (int p = 0; p < 4; p++) begin
      int b;
      int first;
      b = p / 2;
      first = 3 * (p % 2);
      expected[p] = {combine(lane_i(first, b), lane_i(first + 1, b), lane_i(first + 2, b)),
                     combine(lane_q(first, b), lane_q(first + 1, b), lane_q(first + 2, b))};
    end
    repeat (40) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      if (port_samples[p] != 1) begin
        fail($sformatf("port %0d gave %0d samples, 1 expected", p, port_samples[p]));
      end else if (port_last[p] !== expected[p]) begin
        fail($sformatf("port %0d gave %h, expected %h", p, port_last[p], expected[p]));
      end else begin
        $display("%t: port %0d gave %h", $realtime, p, port_last[p]);
      end
    end

    // let the outputs sit idle a while longer
    repeat (4) @(negedge ring_clk);
    if (failures == 0) begin
      $display("FOUR-STATE PASS: mimetite");
    end else begin
      $display("FOUR-STATE FAIL: mimetite, %0d problems", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    fail("watchdog expired");
    $display("FOUR-STATE FAIL: mimetite, watchdog");
    $finish;
  end

endmodule
