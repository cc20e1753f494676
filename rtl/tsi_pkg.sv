package tsi_pkg;

  localparam logic [31:0] SECOND_NS = 32'd1_000_000_000;
  localparam logic [31:0] MINUS_SECOND_NS = 32'hC465_3600;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // parallel prefix adder, so that wide sums keep a short carry path
  function automatic logic [63:0] fast_add(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      for (int i = 63; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    return propagate_bits ^ {group_generate[62:0], carry_in};
  endfunction

  // a + b + c through one carry-save level, for sums with a constant third term
  function automatic logic [63:0] sum3(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] partial;
    logic [63:0] carry;
    partial = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return fast_add(partial, {carry[62:0], 1'b0}, 1'b0);
  endfunction

  // the same at 32 bits with a carry in, which takes the free bit of the shifted carries
  function automatic logic [31:0] sum3_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                             input logic carry_in);
    logic [31:0] partial;
    logic [31:0] carry;
    logic [63:0] total;
    partial = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    total = fast_add({32'd0, partial}, {32'd0, carry[30:0], carry_in}, 1'b0);
    return total[31:0];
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

  // seconds plus and minus one in 16-bit segments, where registered flags tell
  // which segments are all ones or all zeros, so that no carry runs over the
  // whole width. The result comes with the flags of the new value, as
  // {ones, zeros, value}.
  function automatic logic [53:0] increment_segmented(input logic [47:0] value, input logic [2:0] ones,
                                                      input logic [2:0] zeros);
    logic [47:0] result;
    logic [2:0] ones_next;
    logic [2:0] zeros_next;
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 3; k++) begin
      result[16 * k +: 16] = carry ? value[16 * k +: 16] + 16'd1 : value[16 * k +: 16];
      ones_next[k] = carry ? (value[16 * k +: 16] == 16'hFFFE) : ones[k];
      zeros_next[k] = carry ? ones[k] : zeros[k];
      carry = carry & ones[k];
    end
    return {ones_next, zeros_next, result};
  endfunction

  function automatic logic [53:0] decrement_segmented(input logic [47:0] value, input logic [2:0] ones,
                                                      input logic [2:0] zeros);
    logic [47:0] result;
    logic [2:0] ones_next;
    logic [2:0] zeros_next;
    logic borrow;
    borrow = 1'b1;
    for (int k = 0; k < 3; k++) begin
      result[16 * k +: 16] = borrow ? value[16 * k +: 16] - 16'd1 : value[16 * k +: 16];
      ones_next[k] = borrow ? zeros[k] : ones[k];
      zeros_next[k] = borrow ? (value[16 * k +: 16] == 16'h0001) : zeros[k];
      borrow = borrow & zeros[k];
    end
    return {ones_next, zeros_next, result};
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
