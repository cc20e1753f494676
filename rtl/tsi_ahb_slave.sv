module tsi_ahb_slave (
  input  logic hclk,
  input  logic hclk_reset,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  input  logic core_reset_n,
  output logic start,
  output logic cancel,
  input  logic acknowledged,
  input  logic idle,
  output logic [11:0] request_address,
  output logic request_write,
  output logic [31:0] request_data,
  input  logic [31:0] read_data,
  input  logic read_error
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    FAULT
  } state_t;

  state_t state;
  logic requested;
  logic core_running;
  logic transfer;
  logic unsupported;

  // the core's reset, seen in hclk
  tsi_sync u_core_in_reset (
    .clk         (hclk),
    .d           (core_reset_n),
    .first_stage (),
    .q           (core_running)
  );

  assign transfer = hsel & hready & htrans[1];
  assign unsupported = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // one request at a time, raised once the previous acknowledge has ended
  assign start = ((state == DATA) | (state == WAIT)) & ~requested & idle & core_running;
  assign cancel = (state == WAIT) & requested & ~acknowledged & ~core_running;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      state <= IDLE;
      requested <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      hrdata <= 32'd0;
      case (state)
        DATA, WAIT: begin
          if (start) begin
            requested <= 1'b1;
            state <= WAIT;
          end else if (acknowledged) begin
            requested <= 1'b0;
            if (read_error) begin
              hresp <= 1'b1;
              state <= FAULT;
            end else begin
              hreadyout <= 1'b1;
              hrdata <= request_write ? 32'd0 : read_data;
              state <= IDLE;
            end
          end else if (~core_running) begin
            requested <= 1'b0;
            hresp <= 1'b1;
            state <= FAULT;
          end else begin
            state <= WAIT;
          end
        end
        FAULT: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
        default: begin
          if (transfer & (unsupported | ~core_running)) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            state <= FAULT;
          end else if (transfer) begin
            hreadyout <= 1'b0;
            hresp <= 1'b0;
            state <= DATA;
          end else begin
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // request payload, left alone by the reset so a cut access keeps its address and data
  always_ff @(posedge hclk) begin
    if ((state != DATA) & (state != WAIT) & transfer) begin
      request_address <= haddr;
      request_write <= hwrite;
    end
    if (state == DATA) begin
      request_data <= hwdata;
    end
  end

endmodule
