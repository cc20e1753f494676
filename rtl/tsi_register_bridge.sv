module tsi_register_bridge (
  input  logic hclk,
  input  logic hclk_reset,
  input  logic start,
  input  logic cancel,
  output logic acknowledged,
  output logic idle,
  input  logic [11:0] request_address,
  input  logic request_write,
  input  logic [31:0] request_data,
  input  logic clk,
  input  logic reset,
  output logic access,
  output logic [11:0] address,
  output logic write,
  output logic [31:0] write_data,
  input  logic done
);

  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic request_previous;
  logic request_rise;

  // hclk half
  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (cancel | acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  tsi_sync u_acknowledge_sync (
    .clk         (hclk),
    .d           (acknowledge),
    .first_stage (),
    .q           (acknowledge_synced)
  );

  assign acknowledged = request & acknowledge_synced;
  assign idle = ~request & ~acknowledge_synced;

  // core half, which serves only a rising edge seen after its own reset
  tsi_sync u_request_sync (
    .clk         (clk),
    .d           (request),
    .first_stage (),
    .q           (request_synced)
  );

  assign request_rise = request_synced & ~request_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b1;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_synced;
      access <= request_rise;
      if (done) begin
        acknowledge <= 1'b1;
      end else if (~request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the hclk side holds these from the request until the acknowledge
  always_ff @(posedge clk) begin
    if (request_rise) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_data;
    end
  end

endmodule
