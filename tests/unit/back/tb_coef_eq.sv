// Testbench of the coefficient banks and the equalizer against the reference arithmetic.
module tb_coef_eq;
  import feq_back_model::*;

  localparam logic [95:0] IDENTITY = {12'd0, 12'd256, 24'd0, 24'd0, 12'd0, 12'd256};

  logic        clk;
  logic        rst_n;
  logic        wr_en;
  logic        wr_bank;
  logic [6:0]  wr_addr;
  logic [95:0] wr_data;
  logic        rd_bank;
  logic        rd_identity;
  logic        s0_valid;
  logic        s0_sym;
  logic        s0_train;
  logic        s0_pilot;
  logic [1:0]  s0_ref;
  logic [31:0] s0_data;
  logic [6:0]  s0_k;
  logic [95:0] s2_coef;
  logic        s5_valid;
  logic        s5_sym;
  logic        s5_train;
  logic        s5_pilot;
  logic [1:0]  s5_ref;
  logic [63:0] s5_data;

  // DUT
  feq_coef u_coef (
    .clk         (clk),
    .scan_en     (1'b0),
    .wr_en       (wr_en),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (s0_valid),
    .rd_bank     (rd_bank),
    .rd_identity (rd_identity),
    .rd_addr     (s0_k),
    .rd_data     (s2_coef)
  );

  feq_eq u_eq (
    .clk      (clk),
    .rst_n    (rst_n),
    .s0_valid (s0_valid),
    .s0_sym   (s0_sym),
    .s0_train (s0_train),
    .s0_pilot (s0_pilot),
    .s0_ref   (s0_ref),
    .s0_data  (s0_data),
    .s2_coef  (s2_coef),
    .s5_valid (s5_valid),
    .s5_sym   (s5_sym),
    .s5_train (s5_train),
    .s5_pilot (s5_pilot),
    .s5_ref   (s5_ref),
    .s5_data  (s5_data)
  );

  // CLOCK AND MEMORY CLOCK COUNTS
  int ram_edges [4];
  int ram_accesses [4];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  for (genvar ram = 0; ram < 4; ram++) begin : g_count
    int edges = 0;

    always @(posedge u_coef.g_ram[ram].u_sram.ram_clk) begin
      edges <= edges + 1;
    end

    assign ram_edges[ram] = edges;
  end

  // REFERENCE STATE
  logic [95:0] bank_model [2][128];
  logic        expect_valid [int];
  logic [68:0] expect_beat [int];
  int          cycle;
  int          errors;
  int          checked;

  function automatic logic [95:0] random_coef();
    logic [95:0] word;
    for (int part = 0; part < 8; part++) begin
      case ($urandom_range(0, 7))
        0: word[12 * part +: 12] = 12'h800;
        1: word[12 * part +: 12] = 12'h7ff;
        2: word[12 * part +: 12] = 12'd256;
        default: word[12 * part +: 12] = 12'($urandom);
      endcase
    end
    return word;
  endfunction

  function automatic logic [31:0] random_lane();
    logic [31:0] lane;
    for (int part = 0; part < 4; part++) begin
      case ($urandom_range(0, 5))
        0: lane[8 * part +: 8] = 8'h80;
        1: lane[8 * part +: 8] = 8'h7f;
        default: lane[8 * part +: 8] = 8'($urandom);
      endcase
    end
    return lane;
  endfunction

  // One cycle: drive this cycle's inputs 1 ps after the edge, record the expectation, and
  // check the outputs that the edge produced.
  task automatic tick();
    logic [95:0] coef;
    for (int ram = 0; ram < 4; ram++) begin
      if ((wr_en && wr_bank == 1'(ram / 2)) || (s0_valid && !rd_identity && rd_bank == 1'(ram / 2))) begin
        ram_accesses[ram]++;
      end
    end
    if (s0_valid) begin
      coef = rd_identity ? IDENTITY : bank_model[rd_bank][s0_k];
      expect_valid[cycle + 5] = 1'b1;
      expect_beat[cycle + 5] = {s0_sym, s0_train, s0_pilot, s0_ref, equalize(coef, s0_data)};
    end
    if (wr_en) begin
      bank_model[wr_bank][wr_addr] = wr_data;
    end
    @(posedge clk);
    #1;
    cycle++;
    check_outputs();
  endtask

  task automatic check_outputs();
    logic want_valid;
    want_valid = expect_valid.exists(cycle) ? expect_valid[cycle] : 1'b0;
    if (s5_valid !== want_valid) begin
      errors++;
      $display("ERROR cycle %0d: s5_valid %b, expected %b", cycle, s5_valid, want_valid);
    end else if (want_valid) begin
      checked++;
      if ({s5_sym, s5_train, s5_pilot, s5_ref, s5_data} !== expect_beat[cycle]) begin
        errors++;
        $display("ERROR cycle %0d: beat %h, expected %h", cycle, {s5_sym, s5_train, s5_pilot, s5_ref, s5_data}, expect_beat[cycle]);
      end
    end
  endtask

  // A write to the bank that is not being read, with the given probability in percent.
  task automatic random_write(input logic bank, input int percent);
    wr_en = $urandom_range(0, 99) < percent;
    wr_bank = bank;
    wr_addr = 7'($urandom);
    wr_data = random_coef();
  endtask

  task automatic idle_beat();
    s0_valid = 1'b0;
    s0_sym = 1'($urandom);
    s0_train = 1'($urandom);
    s0_pilot = 1'($urandom);
    s0_ref = 2'($urandom);
    s0_data = $urandom;
    s0_k = 7'($urandom);
  endtask

  task automatic data_beat(input int k, input logic train);
    s0_valid = 1'b1;
    s0_sym = k == 0;
    s0_train = train;
    s0_pilot = k % 16 == 15;
    s0_ref = 2'($urandom);
    s0_data = random_lane();
    s0_k = 7'(k);
  endtask

  // One symbol from the given bank, with writes to the other one and a gap after it.
  task automatic symbol(input logic bank, input logic identity, input int gap);
    logic train;
    train = 1'($urandom);
    for (int k = 0; k < 128; k++) begin
      rd_bank = bank;
      rd_identity = identity;
      data_beat(k, train);
      random_write(!bank, 40);
      tick();
    end
    for (int i = 0; i < gap; i++) begin
      rd_bank = 1'($urandom);
      rd_identity = 1'($urandom);
      idle_beat();
      random_write(!bank, 40);
      tick();
    end
  endtask

  task automatic fill_bank(input logic bank);
    for (int addr = 0; addr < 128; addr++) begin
      rd_bank = !bank;
      rd_identity = 1'b1;
      idle_beat();
      wr_en = 1'b1;
      wr_bank = bank;
      wr_addr = 7'(addr);
      wr_data = random_coef();
      tick();
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    cycle = 0;
    rst_n = 1'b0;
    wr_en = 1'b0;
    wr_bank = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    rd_bank = 1'b0;
    rd_identity = 1'b1;
    idle_beat();
    repeat (4) tick();
    rst_n = 1'b1;

    // IDENTITY WHILE BANK 1 FILLS
    fill_bank(1'b1);
    symbol(1'b0, 1'b1, 0);
    symbol(1'b0, 1'b1, 3);

    // BANK 1 ACTIVE, BANK 0 FILLS, BACK-TO-BACK AND GAPS
    fill_bank(1'b0);
    symbol(1'b1, 1'b0, 0);
    symbol(1'b1, 1'b0, 1);
    symbol(1'b1, 1'b0, 17);

    // SWAP AT A SYMBOL BOUNDARY WITHOUT A GAP
    for (int n = 0; n < 6; n++) begin
      symbol(1'(n % 2), 1'b0, n % 3);
    end

    // RANDOM ADDRESSES
    for (int i = 0; i < 2000; i++) begin
      rd_bank = 1'b0;
      rd_identity = 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        idle_beat();
      end else begin
        data_beat($urandom_range(0, 127), 1'($urandom));
      end
      random_write(1'b1, 50);
      tick();
    end

    // IDENTITY ON BANK 1 READS NO MEMORY
    symbol(1'b1, 1'b1, 2);
    symbol(1'b0, 1'b1, 2);

    wr_en = 1'b0;
    idle_beat();
    repeat (8) tick();

    for (int ram = 0; ram < 4; ram++) begin
      if (ram_edges[ram] != ram_accesses[ram]) begin
        errors++;
        $display("ERROR memory %0d: %0d clock edges, expected %0d accesses", ram, ram_edges[ram], ram_accesses[ram]);
      end
    end
    if (errors == 0 && checked > 3000) begin
      $display("PASS tb_coef_eq: %0d beats checked, memory clocks %0d %0d %0d %0d", checked, ram_edges[0], ram_edges[1], ram_edges[2], ram_edges[3]);
    end else begin
      $display("FAIL tb_coef_eq: %0d errors, %0d beats checked", errors, checked);
    end
    $finish;
  end

endmodule
