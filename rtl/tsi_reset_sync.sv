module tsi_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic release_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [STAGES-1:0] stage_d;
  logic [STAGES-1:0] stage_qn;

  // QN is the inverse of the sampled D, so the stages alternate between a
  // clear (QN = 1) and a preset (QN = 0) and no inverter sits between them
  assign stage_d = {stage_qn[STAGES-2:0], release_in};

  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    if (i % 2 == 0) begin : gen_clear
      DFFASRHQNx1_ASAP7_75t_R u_stage (
        .CLK    (clk),
        .D      (stage_d[i]),
        .RESETN (reset_n_in),
        .SETN   (1'b1),
        .QN     (stage_qn[i])
      );
    end else begin : gen_preset
      DFFASRHQNx1_ASAP7_75t_R u_stage (
        .CLK    (clk),
        .D      (stage_d[i]),
        .RESETN (1'b1),
        .SETN   (reset_n_in),
        .QN     (stage_qn[i])
      );
    end
  end

  assign reset_n_out = test_mode ? reset_n_in : stage_qn[STAGES-1];

endmodule
