// Reorder buffer that turns the four quarter lanes into natural bin order, two banks ping-ponged by symbol.
module feq_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         part_valid,       // partition 0's output flags
  input  logic         part_sym,
  input  logic         part_train,
  input  logic [31:0]  part_data [4],
  output logic         read_valid,
  output logic         read_sym,
  output logic         read_train,
  output logic [127:0] read_data
);

  // COLUMN REGISTERS
  // The partitions' outputs are registered on the top's side before any logic, so that the wire
  // from each partition's pin to the column is a whole cycle.
  logic        in_valid;
  logic        in_sym;
  logic        in_train;
  logic [31:0] in_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sym <= 1'b0;
      in_train <= 1'b0;
    end else begin
      in_valid <= part_valid;
      in_sym <= part_sym;
      in_train <= part_train;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= part_data;
  end

  // WRITE CONTROL
  // A bank changes only after a symbol's last write, so a short symbol is overwritten by the next one
  // and never reaches a bank that is being read.
  logic       write_enable;
  logic [6:0] write_index;
  logic       write_bank;
  logic       write_last;
  logic       symbol_train;
  logic       next_write_enable;
  logic [6:0] next_write_index;
  logic       next_write_bank;

  assign write_last = write_enable & (&write_index);
  assign next_write_enable = in_valid & (in_sym | (write_enable & ~(&write_index)));
  assign next_write_index = in_sym ? 7'd0 : write_index + 7'd1;
  assign next_write_bank = write_bank ^ write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_index <= '0;
      write_bank <= 1'b0;
      symbol_train <= 1'b0;
    end else begin
      write_enable <= next_write_enable;
      if (in_valid) begin
        write_index <= next_write_index;
      end
      if (in_valid & in_sym) begin
        symbol_train <= in_train;
      end
      write_bank <= next_write_bank;
    end
  end

  // READ CONTROL
  // Reading starts in the cycle after the last write and takes one beat of four bins a cycle.
  logic       read_active;
  logic [6:0] read_beat;
  logic       read_bank;
  logic       read_symbol_train;
  logic       next_read_active;
  logic [6:0] next_read_beat;
  logic       next_read_bank;

  assign next_read_active = write_last | (read_active & ~(&read_beat));
  assign next_read_beat = write_last ? 7'd0 : read_beat + 7'd1;
  assign next_read_bank = write_last ? write_bank : read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_beat <= '0;
      read_bank <= 1'b0;
      read_symbol_train <= 1'b0;
    end else begin
      read_active <= next_read_active;
      read_beat <= next_read_beat;
      read_bank <= next_read_bank;
      if (write_last) begin
        read_symbol_train <= symbol_train;
      end
    end
  end

  // MEMORY PORT REGISTERS
  // Bin 128q + k is in macro (q + k) mod 4 at address k. Beat j reads address 4 (j mod 32) + i for
  // lane i from macro (j / 32 + i) mod 4. The port values are registered so that every macro pin
  // is driven straight from a flip-flop. Address bit 0 is the same for macros 0 and 2 and for
  // macros 1 and 3, so each pair shares one flip-flop.
  logic [31:0] ram_wdata [4];
  logic        ram_ce [2];
  logic        ram_we [2];
  logic [4:0]  ram_addr_high [2];
  logic [3:0]  ram_addr_bit1 [2];
  logic [1:0]  ram_addr_bit0 [2];

  for (genvar ram = 0; ram < 4; ram++) begin : g_wdata
    logic [1:0] quarter;

    assign quarter = 2'(ram) - next_write_index[1:0];

    always_ff @(posedge clk) begin
      ram_wdata[ram] <= in_data[quarter];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic       write_select;
    logic       read_select;
    logic [1:0] read_lane [4];

    assign write_select = next_write_enable && next_write_bank == 1'(bank);
    assign read_select = next_read_active && next_read_bank == 1'(bank);

    for (genvar ram = 0; ram < 4; ram++) begin : g_lane
      assign read_lane[ram] = 2'(ram) - next_read_beat[6:5];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_ce[bank] <= 1'b0;
        ram_we[bank] <= 1'b0;
      end else begin
        ram_ce[bank] <= write_select | read_select;
        ram_we[bank] <= write_select;
      end
    end

    always_ff @(posedge clk) begin
      ram_addr_high[bank] <= write_select ? next_write_index[6:2] : next_read_beat[4:0];
      for (int ram = 0; ram < 4; ram++) begin
        ram_addr_bit1[bank][ram] <= write_select ? next_write_index[1] : read_lane[ram][1];
      end
      for (int ram = 0; ram < 2; ram++) begin
        ram_addr_bit0[bank][ram] <= write_select ? next_write_index[0] : read_lane[ram][0];
      end
    end
  end

  // MEMORIES
  logic [63:0] ram_rdata [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar ram = 0; ram < 4; ram++) begin : g_ram
      feq_sram_sp u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ram_ce[bank]),
        .we      (ram_we[bank]),
        .addr    ({ram_addr_high[bank], ram_addr_bit1[bank][ram], ram_addr_bit0[bank][ram % 2]}),
        .wdata   ({32'd0, ram_wdata[ram]}),
        .rdata   (ram_rdata[bank][ram])
      );
    end
  end

  // READ FLAGS
  logic       data_valid;
  logic       data_sym;
  logic       data_train;
  logic       data_bank;
  logic [1:0] data_quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_sym <= 1'b0;
      data_train <= 1'b0;
    end else begin
      data_valid <= read_active;
      data_sym <= read_active & (read_beat == 7'd0);
      data_train <= read_active & read_symbol_train;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_bank;
    data_quarter <= read_beat[6:5];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]  ram;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign ram = data_quarter + 2'(lane);
    assign word = ram_rdata[data_bank][ram];

    assign read_data[32 * lane +: 32] = word[31:0];
  end

  // The lane select goes straight from the macros' outputs into the column register of the output
  // path, which leaves a cycle for the partitions' outputs to be registered on arrival.
  assign read_valid = data_valid;
  assign read_sym = data_sym;
  assign read_train = data_train;

endmodule
