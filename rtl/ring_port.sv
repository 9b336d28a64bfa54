// Ring port of one node. Bytes pass with one ring_clk cycle of delay. A
// read or write packet that names this node with done at 0 is served: done
// is set, a read gets the register value in bytes 2 to 5, and a write
// strobes once byte 5 has passed. A cycle with valid low restarts the byte
// count, so an incomplete packet never writes.
module ring_port
  import dedup_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  node,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  output logic [7:0]  reg_address,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [31:0] write_data
);

  logic [2:0]  byte_index;
  logic        serve_read;
  logic        serve_write;
  logic [23:0] read_shift;

  logic [1:0]  op;
  logic        hit;

  assign op  = in_data[7:6];
  assign hit = (op == RING_OP_READ || op == RING_OP_WRITE) && !in_data[5] && in_data[2:0] == node;

  // byte position
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_index <= '0;
    end else if (!in_valid || byte_index == 3'd5) begin
      byte_index <= '0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // header decode
  always_ff @(posedge clk) begin
    if (rst) begin
      serve_read  <= 1'b0;
      serve_write <= 1'b0;
      reg_address <= '0;
    end else if (in_valid && byte_index == 3'd0) begin
      serve_read  <= hit && op == RING_OP_READ;
      serve_write <= hit && op == RING_OP_WRITE;
    end else if (in_valid && byte_index == 3'd1) begin
      reg_address <= in_data;
    end
  end

  // outgoing byte
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      out_data  <= in_data;
      if (in_valid && byte_index == 3'd0 && hit) begin
        out_data <= in_data | 8'h20;
      end
      if (in_valid && byte_index == 3'd2 && serve_read) begin
        out_data <= read_data[7:0];
      end
      if (in_valid && byte_index > 3'd2 && serve_read) begin
        out_data <= read_shift[7:0];
      end
    end
  end

  // The whole read value is taken at byte 2, so a register that changes
  // while the packet passes is never returned half old and half new.
  always_ff @(posedge clk) begin
    if (in_valid && byte_index == 3'd2) begin
      read_shift <= read_data[31:8];
    end else if (in_valid && byte_index > 3'd2) begin
      read_shift <= {8'h00, read_shift[23:8]};
    end
  end

  // write data and strobe
  always_ff @(posedge clk) begin
    if (in_valid && byte_index >= 3'd2) begin
      write_data <= {in_data, write_data[31:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= in_valid && byte_index == 3'd5 && serve_write;
    end
  end

endmodule
