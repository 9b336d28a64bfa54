// Register slice with registered ready. A skid register catches the word
// that arrives in the cycle after the output stalls, so the slice runs at
// one word a cycle and in_ready never depends on out_ready in the same
// cycle.
module stream_pipe #(
  parameter int WIDTH = 89
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             skid_next;

  assign main_load = !out_valid || out_ready;
  assign skid_next = skid_valid ? !main_load : (in_valid && in_ready && !main_load);

  // ready is low in reset, so nothing is taken then
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !skid_next;
    end
  end

  // main and skid registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      if (main_load) begin
        out_valid <= skid_valid || (in_valid && in_ready);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // the skid register follows the input while empty, so its enable is a flop
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
