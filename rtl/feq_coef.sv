// Active and next coefficient banks with identity substitution while a bank is empty.
module feq_coef (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [6:0]  wr_addr,
  input  logic [95:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic        rd_identity,
  input  logic [6:0]  rd_addr,
  output logic [95:0] rd_data
);

  localparam logic [95:0] IDENTITY = {12'd0, 12'd256, 24'd0, 24'd0, 12'd0, 12'd256};

  // BANK MEMORIES
  // SRAM 2b holds {W12, W11} of bank b and SRAM 2b+1 holds {W22, W21}.
  logic [63:0] ram_rdata [4];

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    logic write_select;
    logic read_select;

    assign write_select = wr_en && wr_bank == 1'(ram / 2);
    assign read_select = rd_en && !rd_identity && rd_bank == 1'(ram / 2);

    feq_sram_sp u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_select || read_select),
      .we      (write_select),
      .addr    (write_select ? wr_addr : rd_addr),
      .wdata   ({16'd0, wr_data[48 * (ram % 2) +: 48]}),
      .rdata   (ram_rdata[ram])
    );
  end

  // STAGE 1 SELECT
  logic s1_bank;
  logic s1_identity;

  always_ff @(posedge clk) begin
    s1_bank <= rd_bank;
    s1_identity <= rd_identity;
  end

  // STAGE 2 COEFFICIENT REGISTER
  logic [95:0] bank_word;

  assign bank_word = s1_bank ? {ram_rdata[3][47:0], ram_rdata[2][47:0]} : {ram_rdata[1][47:0], ram_rdata[0][47:0]};

  always_ff @(posedge clk) begin
    rd_data <= s1_identity ? IDENTITY : bank_word;
  end

endmodule
