// =============================================================================
// ddsfw_crc32.sv  CRC-32 update over up to eight bytes
// =============================================================================

module ddsfw_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [3:0]  count,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // The state is folded into the first four bytes, and the used bytes are
  // moved to the top lanes behind zero bytes, so one fixed eight-byte
  // matrix from a zero state serves every count.

  function automatic logic [31:0] zero_state_crc(input logic [63:0] bytes);
    logic [31:0] state;
    state = 32'd0;
    for (int b = 0; b < 8; b++) begin
      state = state ^ {24'd0, bytes[8*b +: 8]};
      for (int i = 0; i < 8; i++) begin
        state = state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
      end
    end
    return state;
  endfunction

  logic [63:0] folded;
  logic [63:0] masked;
  logic [63:0] aligned;
  logic [31:0] carried;

  always_comb begin
    folded = data ^ {32'd0, crc_in};
    for (int b = 0; b < 8; b++) begin
      masked[8*b +: 8] = (4'(b) < count) ? folded[8*b +: 8] : 8'd0;
    end
  end

  assign aligned = masked << {4'd8 - count, 3'b000};

  always_comb begin
    case (count)
      4'd0:    carried = crc_in;
      4'd1:    carried = {8'd0, crc_in[31:8]};
      4'd2:    carried = {16'd0, crc_in[31:16]};
      4'd3:    carried = {24'd0, crc_in[31:24]};
      default: carried = 32'd0;
    endcase
  end

  assign crc_out = zero_state_crc(aligned) ^ carried;

endmodule
