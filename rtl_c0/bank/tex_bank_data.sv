module tex_bank_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         fill_write,
  input  logic [3:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [1:0]   fill_sector,

  input  logic         read,
  input  logic [3:0]   read_set,
  input  logic [1:0]   read_way,
  input  logic [1:0]   read_sector,
  input  logic [15:0]  read_mask,
  input  logic [3:0]   read_quad,

  output logic         resp_valid,
  output logic [255:0] resp_data,
  output logic [15:0]  resp_mask,
  output logic [3:0]   resp_quad,
  output logic         busy
);

  // fill data register
  logic         fill_clk;
  logic [255:0] fill_data_q;

  tex_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  // sram port
  // a fill owns the bank's one array for the cycle, and the data fifo holds back every read
  logic         sram_enable;
  logic [7:0]   sram_addr;
  logic [255:0] sram_rdata;

  assign sram_enable = fill_write | read;
  assign sram_addr = fill_write ? {fill_way, fill_set, fill_sector} : {read_way, read_set, read_sector};

  tex_sram_256x256 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sram_enable),
    .we     (fill_write),
    .addr   (sram_addr),
    .wdata  (fill_data_q),
    .rdata  (sram_rdata)
  );

  // read stage
  logic        read_valid_q;
  logic [15:0] read_mask_q;
  logic [3:0]  read_quad_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_mask_q <= read_mask;
      read_quad_q <= read_quad;
    end
  end

  // response register
  logic         resp_clk;
  logic         resp_valid_q;
  logic [255:0] resp_data_q;
  logic [15:0]  resp_mask_q;
  logic [3:0]   resp_quad_q;

  tex_clock_gate u_resp_gate (
    .clk        (clk),
    .enable     (read_valid_q),
    .test_enable(scan_en),
    .gated_clk  (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_data_q <= sram_rdata;
    resp_mask_q <= read_mask_q;
    resp_quad_q <= read_quad_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
    end else begin
      resp_valid_q <= read_valid_q;
    end
  end

  assign resp_valid = resp_valid_q;
  assign resp_data = resp_data_q;
  assign resp_mask = resp_mask_q;
  assign resp_quad = resp_quad_q;
  assign busy = read_valid_q | resp_valid_q;

endmodule
