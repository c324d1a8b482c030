// Shift benches of both levels: a random pattern through every chain, checked for length and polarity.

// CHAIN DRIVER AND CHECKER
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int LENGTH [CHAINS] = '{default: 0},
  parameter bit INVERT [CHAINS] = '{default: 1'b0}
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[c]) begin
      if (LENGTH[c] > result) begin
        result = LENGTH[c];
      end
    end
    return result;
  endfunction

  // Two chain lengths of pattern, so that a whole chain's contents pass
  // through and leave again.
  localparam int MAX_LENGTH = longest();
  localparam int SEARCH = MAX_LENGTH + 64;
  localparam int CYCLES = 2 * MAX_LENGTH + 256;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  // Bit t of a chain is the one captured by rising edge t, and seen[t] is
  // scan_out just after that edge, so a chain of n flops gives
  // seen[t] = sent[t - n + 1], inverted when the chain inverts.
  function automatic int measure(input int chain, output bit inverted);
    for (int length = 1; length <= SEARCH; length++) begin
      bit polarity = seen[chain][length - 1] ^ sent[chain][0];
      bit match = 1'b1;
      for (int t = length - 1; t < CYCLES; t++) begin
        if ((seen[chain][t] ^ sent[chain][t - length + 1]) != polarity) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        inverted = polarity;
        return length;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  int errors = 0;
  logic [31:0] random = 32'h2545_f491;

  initial begin
    int length;
    bit inverted;
    scan_in = '0;

    // SHIFT
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        random ^= random << 13;
        random ^= random >> 17;
        random ^= random << 5;
        sent[c][t] = random[0];
        scan_in[c] = sent[c][t];
      end
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
    end

    // COMPARE
    $display("chain  traced  measured  polarity");
    for (int c = 0; c < CHAINS; c++) begin
      length = measure(c, inverted);
      $display("%5d  %6d  %8d  %s", c, LENGTH[c], length,
               length < 0 ? "-" : (inverted ? "inverted" : "true"));
      if (length < 0) begin
        $display("ERROR chain %0d: %0d flops in the netlist, the pattern never came out intact", c, LENGTH[c]);
        errors++;
      end else if (length != LENGTH[c]) begin
        $display("ERROR chain %0d: %0d flops in the netlist, the pattern came out after %0d", c, LENGTH[c], length);
        errors++;
      end else if (inverted != INVERT[c]) begin
        $display("ERROR chain %0d: the netlist gives %s polarity, the pattern came out %s", c,
                 INVERT[c] ? "inverted" : "true", inverted ? "inverted" : "true");
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles of shift", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule

// PARTITION
module scan_part_tb;
  `include "chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Functional inputs are held; only the shift path is under test.
  feq_part dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .part_id           (2'd0),
    .in_valid          (1'b0),
    .in_sym            (1'b0),
    .in_train          (1'b0),
    .in_data           ('0),
    .out_valid         (),
    .out_sym           (),
    .out_train         (),
    .out_data          (),
    .edge_lo_in_valid  (1'b0),
    .edge_lo_in_data   ('0),
    .edge_hi_in_valid  (1'b0),
    .edge_hi_in_data   ('0),
    .edge_lo_out_valid (),
    .edge_lo_out_data  (),
    .edge_hi_out_valid (),
    .edge_hi_out_data  (),
    .cpe_corr_valid    (),
    .cpe_corr_x_re     (),
    .cpe_corr_x_im     (),
    .cpe_corr_y_re     (),
    .cpe_corr_y_im     (),
    .cpe_phasor_valid  (1'b0),
    .cpe_phasor_x_re   ('0),
    .cpe_phasor_x_im   ('0),
    .cpe_phasor_y_re   ('0),
    .cpe_phasor_y_im   ('0),
    .cfg_window        (4'd5),
    .sts_coef_valid    (),
    .sts_busy          (),
    .sts_bank          (),
    .sts_update_done   (),
    .sts_drop          (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_shift_check #(
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// TOP
module scan_top_tb;
  `include "chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Both clocks shift at 100 MHz on the same edges; chain 20 runs on apb_clk.
  feq_top dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .in_valid    (1'b0),
    .in_sym      (1'b0),
    .in_train    (1'b0),
    .in_data     ('0),
    .out_valid   (),
    .out_sym     (),
    .out_train   (),
    .out_data    (),
    .apb_clk     (clk),
    .apb_rst_n   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
