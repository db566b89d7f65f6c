// Mimetite shared definitions

package mimetite_pkg;

  // model size
  localparam int MEMORY_DEPTH = 2;
  localparam int NUM_ORDERS = 3;
  localparam int NUM_COEFFICIENTS = NUM_ORDERS * MEMORY_DEPTH;

  // samples
  localparam int SAMPLE_WIDTH = 24;
  localparam int COMPONENT_WIDTH = 12;
  localparam int COEFFICIENT_WIDTH = 16;
  localparam int GAIN_WIDTH = 16;

  // configuration ring
  localparam int RING_WIDTH = 8;
  localparam int PACKET_LENGTH = 8;
  localparam int ADDRESS_WIDTH = 16;
  localparam int DATA_WIDTH = 32;
  localparam int HOP_WIDTH = 5;

  // header opcodes
  localparam logic [1:0] OPCODE_NOOP = 2'b00;
  localparam logic [1:0] OPCODE_WRITE = 2'b01;
  localparam logic [1:0] OPCODE_READ = 2'b10;
  localparam logic [1:0] OPCODE_FETCH = 2'b11;

  // status byte values
  localparam logic [7:0] STATUS_NONE = 8'h00;
  localparam logic [7:0] STATUS_PENDING = 8'h01;
  localparam logic [7:0] STATUS_APPLIED = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h03;
  localparam logic [7:0] STATUS_BUSY = 8'h04;

endpackage
