module tsi_frame_buffer
  import tsi_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic line_write,
  input  logic line_last,
  input  logic line_abort,
  input  logic [127:0] line_data,
  output logic full,
  input  logic read_request,
  output logic return_valid,
  output logic [127:0] return_data
);

  logic [8:0] write_pointer;
  logic [8:0] frame_start;
  logic [8:0] read_pointer;
  logic [8:0] used;
  logic [8:0] used_up;
  logic [8:0] used_down;
  logic [8:0] committed;
  logic [8:0] committed_down;
  logic [47:0] write_pointer_up;
  logic [47:0] read_pointer_up;
  logic [47:0] used_up_wide;
  logic [47:0] used_down_wide;
  logic [47:0] committed_down_wide;
  logic [2:0] reads_waiting;
  logic read_now;

  logic command_enable;
  logic command_write;
  logic [7:0] command_address;
  logic [127:0] command_data;
  logic read_at_sram;
  logic read_at_output;
  logic [127:0] sram_data;

  // writes first, then the oldest waiting read
  assign read_now = ~line_write & (read_request | (reads_waiting != 3'd0));

  // lines in use, from write until their read is performed, and lines of
  // committed frames, which is what an abort leaves in use
  // both move by at most one, so each next value is a select of precomputed steps
  assign full = used[8];
  assign used_up_wide = increment({39'd0, used});
  assign used_down_wide = decrement({39'd0, used});
  assign committed_down_wide = decrement({39'd0, committed});
  assign write_pointer_up = increment({39'd0, write_pointer});
  assign read_pointer_up = increment({39'd0, read_pointer});
  assign used_up = used_up_wide[8:0];
  assign used_down = used_down_wide[8:0];
  assign committed_down = committed_down_wide[8:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 9'd0;
      frame_start <= 9'd0;
      read_pointer <= 9'd0;
      used <= 9'd0;
      committed <= 9'd0;
      reads_waiting <= 3'd0;
    end else begin
      if (line_abort) begin
        write_pointer <= frame_start;
        used <= read_now ? committed_down : committed;
      end else begin
        if (line_write) begin
          write_pointer <= write_pointer_up[8:0];
        end
        if (line_write & ~read_now) begin
          used <= used_up;
        end else if (~line_write & read_now) begin
          used <= used_down;
        end
      end
      if (line_write & line_last) begin
        frame_start <= write_pointer_up[8:0];
        committed <= read_now ? used : used_up;
      end else if (read_now) begin
        committed <= committed_down;
      end
      if (read_now) begin
        read_pointer <= read_pointer_up[8:0];
      end
      reads_waiting <= reads_waiting + {2'd0, read_request} - {2'd0, read_now};
    end
  end

  // sram command, registered in the channel beside the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      command_enable <= 1'b0;
      read_at_sram <= 1'b0;
      read_at_output <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      command_enable <= line_write | read_now;
      read_at_sram <= read_now;
      read_at_output <= read_at_sram;
      return_valid <= read_at_output;
    end
  end

  // the data follows the packer and matters only with a write
  always_ff @(posedge clk) begin
    command_write <= line_write;
    command_address <= line_write ? write_pointer[7:0] : read_pointer[7:0];
    command_data <= line_data;
  end

  tsi_sram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (command_enable),
    .we_in   (command_write),
    .addr_in (command_address),
    .wd_in   (command_data),
    .rd_out  (sram_data)
  );

  // read capture beside the macro
  tsi_gated_register #(.WIDTH(128)) u_return (
    .clk (clk), .reset (1'b0), .test_enable (test_enable), .enable (read_at_output),
    .reset_value (128'd0), .d (sram_data), .q (return_data)
  );

endmodule
