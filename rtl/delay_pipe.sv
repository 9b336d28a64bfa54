// Valid and data delayed by a fixed number of register stages, for paths
// under credit flow control that cross the spine.
module delay_pipe #(
  parameter int WIDTH  = 70,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0]            stage_valid;
  logic [STAGES-1:0][WIDTH-1:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  // data moves with its valid bit only
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_data[0] <= in_data;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage_valid[s - 1]) begin
        stage_data[s] <= stage_data[s - 1];
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_data  = stage_data[STAGES-1];

endmodule
