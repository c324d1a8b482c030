// Fixed delay of the equalized bins from stage 5 to the rotator input register at stage 151.
module feq_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s5_valid,
  input  logic        s5_sym,
  input  logic        s5_train,
  input  logic [63:0] s5_data,
  output logic        d150_sym,
  output logic        d151_valid,
  output logic        d151_sym,
  output logic        d151_train,
  output logic [63:0] d151_data
);

  // CYCLE COUNTERS
  // A bin is stored at the stage 5 cycle count and read back 144 cycles later, so the address
  // needs no pointer and gaps cost no accesses.
  logic [7:0] write_addr;                 // cycle count at stage 5
  logic [7:0] match_time;                 // write_addr - 143
  logic [7:0] read_addr;                  // write_addr - 144

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      match_time <= 8'd113;
      read_addr <= 8'd112;
    end else begin
      write_addr <= write_addr + 8'd1;
      match_time <= match_time + 8'd1;
      read_addr <= match_time;
    end
  end

  // SYMBOL START QUEUE
  // Symbols of 128 beats start at least 128 cycles apart, so at most two starts are in flight.
  // A third start, possible only with short symbols, finds one of the two entries short and
  // gives that one up: the head if the tail started less than 128 cycles after it, else the
  // tail. The new start becomes the tail.
  logic       head_valid;
  logic [7:0] head_time;
  logic       head_train;
  logic       tail_valid;
  logic [7:0] tail_time;
  logic       tail_train;
  logic       push;
  logic       pop;
  logic       head_short;                 // the tail started less than 128 cycles after the head
  logic       drop_head;

  assign push = s5_valid && s5_sym;
  assign pop = head_valid && head_time == match_time;
  assign head_short = 8'(tail_time - head_time) < 8'd128;
  assign drop_head = push && !pop && head_valid && tail_valid && head_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid || push;
      tail_valid <= tail_valid && push;
    end else if (push && head_valid) begin
      tail_valid <= 1'b1;
    end else if (push) begin
      head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !tail_valid) begin
      head_time <= write_addr;
      head_train <= s5_train;
    end else if (pop || drop_head) begin
      head_time <= tail_time;
      head_train <= tail_train;
    end else if (push && !head_valid) begin
      head_time <= write_addr;
      head_train <= s5_train;
    end
    if (push) begin
      tail_time <= write_addr;
      tail_train <= s5_train;
    end
  end

  // STAGE 149 READ
  logic       s149_valid;
  logic       s149_sym;
  logic       s149_train;
  logic [6:0] s149_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s149_valid <= 1'b0;
      s149_sym <= 1'b0;
      s149_train <= 1'b0;
      s149_beat <= '0;
    end else begin
      s149_valid <= pop || (s149_valid && s149_beat != 7'd127);
      s149_sym <= pop;
      if (pop) begin
        s149_train <= head_train;
        s149_beat <= '0;
      end else begin
        s149_beat <= s149_beat + 7'd1;
      end
    end
  end

  // DELAY MEMORIES
  // Memory m holds the addresses with bit 7 equal to m.
  logic [63:0] ram_rdata [2];

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    feq_sram_tp u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .wen     (s5_valid && write_addr[7] == 1'(ram)),
      .waddr   (write_addr[6:0]),
      .wdata   (s5_data),
      .ren     (s149_valid && read_addr[7] == 1'(ram)),
      .raddr   (read_addr[6:0]),
      .rdata   (ram_rdata[ram])
    );
  end

  // STAGE 150 MEMORY OUTPUT
  logic s150_valid;
  logic s150_sym;
  logic s150_train;
  logic s150_ram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s150_valid <= 1'b0;
      s150_sym <= 1'b0;
      s150_train <= 1'b0;
    end else begin
      s150_valid <= s149_valid;
      s150_sym <= s149_sym;
      s150_train <= s149_valid && s149_train;
    end
  end

  always_ff @(posedge clk) begin
    s150_ram <= read_addr[7];
  end

  assign d150_sym = s150_sym;

  // STAGE 151 ROTATOR INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d151_valid <= 1'b0;
      d151_sym <= 1'b0;
      d151_train <= 1'b0;
    end else begin
      d151_valid <= s150_valid;
      d151_sym <= s150_sym;
      d151_train <= s150_train;
    end
  end

  always_ff @(posedge clk) begin
    d151_data <= s150_ram ? ram_rdata[1] : ram_rdata[0];
  end

endmodule
