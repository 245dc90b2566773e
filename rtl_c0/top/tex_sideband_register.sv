module tex_sideband_register #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
