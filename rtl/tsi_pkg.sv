package tsi_pkg;

  localparam logic [31:0] SECOND_NS = 32'd1_000_000_000;
  localparam logic [31:0] MINUS_SECOND_NS = 32'hC465_3600;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // a + b + c through one carry-save level, for sums with a constant third term
  function automatic logic [63:0] sum3(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] partial;
    logic [63:0] carry;
    partial = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return partial + {carry[62:0], 1'b0};
  endfunction

  // the same at 32 bits with a carry in, which takes the free bit of the shifted carries
  function automatic logic [31:0] sum3_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                             input logic carry_in);
    logic [31:0] partial;
    logic [31:0] carry;
    partial = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return partial + {carry[30:0], carry_in};
  endfunction

  // seconds plus and minus one, written out as logic so that synthesis keeps them
  // apart from the select that follows instead of sharing one adder ahead of it
  function automatic logic [47:0] increment(input logic [47:0] value);
    logic [47:0] result;
    for (int i = 0; i < 48; i++) begin
      result[i] = value[i] ^ (&(value | ~((48'd1 << i) - 48'd1)));
    end
    return result;
  endfunction

  function automatic logic [47:0] decrement(input logic [47:0] value);
    logic [47:0] result;
    for (int i = 0; i < 48; i++) begin
      result[i] = value[i] ^ ~(|(value & ((48'd1 << i) - 48'd1)));
    end
    return result;
  endfunction

  // reflected crc-32, one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = (value >> 1) ^ (CRC_POLYNOMIAL & {32{value[0] ^ data[i]}});
    end
    return value;
  endfunction

endpackage
