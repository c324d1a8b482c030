// Top level of the equalizer: four quarter partitions around the central column.
module feq_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_sym,
  input  logic         in_train,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_sym,
  output logic         out_train,
  output logic [127:0] out_data,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESETS
  logic part_rst_n;
  logic clk_rst_n;
  logic clk_bridge_rst_n;
  logic apb_reg_rst_n;
  logic apb_bridge_rst_n;

  feq_reset u_reset (
    .clk              (clk),
    .apb_clk          (apb_clk),
    .rst_n            (rst_n),
    .apb_rst_n        (apb_rst_n),
    .part_rst_n       (part_rst_n),
    .clk_rst_n        (clk_rst_n),
    .clk_bridge_rst_n (clk_bridge_rst_n),
    .apb_reg_rst_n    (apb_reg_rst_n),
    .apb_bridge_rst_n (apb_bridge_rst_n)
  );

  // REGISTERS AND BRIDGE
  logic [3:0] cfg_window;
  logic       window_ready;
  logic [3:0] sts_coef_valid;
  logic [3:0] sts_busy;
  logic [3:0] sts_bank;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] sts_update_done;
  logic [3:0] sts_drop;
  /* verilator lint_on UNUSEDSIGNAL */

  feq_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_reg_rst_n    (apb_reg_rst_n),
    .apb_bridge_rst_n (apb_bridge_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .clk_bridge_rst_n (clk_bridge_rst_n),
    .sts_coef_valid   (sts_coef_valid),
    .sts_busy         (sts_busy),
    .sts_bank         (sts_bank),
    .sts_update_done  (sts_update_done[0]),
    .sts_drop         (sts_drop[0]),
    .cfg_window       (cfg_window),
    .window_ready     (window_ready)
  );

  // INPUT PIPELINE
  logic         part_in_valid;
  logic         part_in_sym;
  logic         part_in_train;
  logic [127:0] part_in_data;

  feq_top_in u_top_in (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .window_ready (window_ready),
    .in_valid     (in_valid),
    .in_sym       (in_sym),
    .in_train     (in_train),
    .in_data      (in_data),
    .part_valid   (part_in_valid),
    .part_sym     (part_in_sym),
    .part_train   (part_in_train),
    .part_data    (part_in_data)
  );

  // PARTITION OUTPUTS
  // The four partitions raise their flags in the same cycle, so the top reads those of partition 0
  // alone. The lower edge of quarter 0 and the upper edge of quarter 3 have no receiver.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]         part_out_valid;
  logic [3:0]         part_out_sym;
  logic [3:0]         part_out_train;
  logic [3:0]         corr_valid;
  logic [3:0]         edge_lo_out_valid;
  logic [39:0]        edge_lo_out_data [4];
  logic [3:0]         edge_hi_out_valid;
  logic [39:0]        edge_hi_out_data [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        part_out_data [4];
  logic signed [20:0] corr_x_re [4];
  logic signed [20:0] corr_x_im [4];
  logic signed [20:0] corr_y_re [4];
  logic signed [20:0] corr_y_im [4];

  // EDGE EXCHANGE
  logic [3:0]  edge_lo_in_valid;
  logic [39:0] edge_lo_in_data [4];
  logic [3:0]  edge_hi_in_valid;
  logic [39:0] edge_hi_in_data [4];

  feq_edge u_edge (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .hi_out_valid (edge_hi_out_valid[2:0]),
    .hi_out_data  (edge_hi_out_data[0:2]),
    .lo_out_valid (edge_lo_out_valid[3:1]),
    .lo_out_data  (edge_lo_out_data[1:3]),
    .lo_in_valid  (edge_lo_in_valid[3:1]),
    .lo_in_data   (edge_lo_in_data[1:3]),
    .hi_in_valid  (edge_hi_in_valid[2:0]),
    .hi_in_data   (edge_hi_in_data[0:2])
  );

  // Quarter 0 has no lower neighbour and quarter 3 no upper one.
  assign edge_lo_in_valid[0] = 1'b0;
  assign edge_lo_in_data[0] = '0;
  assign edge_hi_in_valid[3] = 1'b0;
  assign edge_hi_in_data[3] = '0;

  // COMMON PHASE
  logic               phasor_valid;
  logic signed [15:0] phasor_x_re;
  logic signed [15:0] phasor_x_im;
  logic signed [15:0] phasor_y_re;
  logic signed [15:0] phasor_y_im;

  feq_cpe u_cpe (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .corr_valid   (corr_valid[0]),
    .corr_x_re    (corr_x_re),
    .corr_x_im    (corr_x_im),
    .corr_y_re    (corr_y_re),
    .corr_y_im    (corr_y_im),
    .phasor_valid (phasor_valid),
    .phasor_x_re  (phasor_x_re),
    .phasor_x_im  (phasor_x_im),
    .phasor_y_re  (phasor_y_re),
    .phasor_y_im  (phasor_y_im)
  );

  // PARTITIONS
  feq_part u_part0 (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .part_id           (2'd0),
    .in_valid          (part_in_valid),
    .in_sym            (part_in_sym),
    .in_train          (part_in_train),
    .in_data           (part_in_data[31:0]),
    .out_valid         (part_out_valid[0]),
    .out_sym           (part_out_sym[0]),
    .out_train         (part_out_train[0]),
    .out_data          (part_out_data[0]),
    .edge_lo_in_valid  (edge_lo_in_valid[0]),
    .edge_lo_in_data   (edge_lo_in_data[0]),
    .edge_hi_in_valid  (edge_hi_in_valid[0]),
    .edge_hi_in_data   (edge_hi_in_data[0]),
    .edge_lo_out_valid (edge_lo_out_valid[0]),
    .edge_lo_out_data  (edge_lo_out_data[0]),
    .edge_hi_out_valid (edge_hi_out_valid[0]),
    .edge_hi_out_data  (edge_hi_out_data[0]),
    .cpe_corr_valid    (corr_valid[0]),
    .cpe_corr_x_re     (corr_x_re[0]),
    .cpe_corr_x_im     (corr_x_im[0]),
    .cpe_corr_y_re     (corr_y_re[0]),
    .cpe_corr_y_im     (corr_y_im[0]),
    .cpe_phasor_valid  (phasor_valid),
    .cpe_phasor_x_re   (phasor_x_re),
    .cpe_phasor_x_im   (phasor_x_im),
    .cpe_phasor_y_re   (phasor_y_re),
    .cpe_phasor_y_im   (phasor_y_im),
    .cfg_window        (cfg_window),
    .sts_coef_valid    (sts_coef_valid[0]),
    .sts_busy          (sts_busy[0]),
    .sts_bank          (sts_bank[0]),
    .sts_update_done   (sts_update_done[0]),
    .sts_drop          (sts_drop[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  feq_part u_part1 (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .part_id           (2'd1),
    .in_valid          (part_in_valid),
    .in_sym            (part_in_sym),
    .in_train          (part_in_train),
    .in_data           (part_in_data[63:32]),
    .out_valid         (part_out_valid[1]),
    .out_sym           (part_out_sym[1]),
    .out_train         (part_out_train[1]),
    .out_data          (part_out_data[1]),
    .edge_lo_in_valid  (edge_lo_in_valid[1]),
    .edge_lo_in_data   (edge_lo_in_data[1]),
    .edge_hi_in_valid  (edge_hi_in_valid[1]),
    .edge_hi_in_data   (edge_hi_in_data[1]),
    .edge_lo_out_valid (edge_lo_out_valid[1]),
    .edge_lo_out_data  (edge_lo_out_data[1]),
    .edge_hi_out_valid (edge_hi_out_valid[1]),
    .edge_hi_out_data  (edge_hi_out_data[1]),
    .cpe_corr_valid    (corr_valid[1]),
    .cpe_corr_x_re     (corr_x_re[1]),
    .cpe_corr_x_im     (corr_x_im[1]),
    .cpe_corr_y_re     (corr_y_re[1]),
    .cpe_corr_y_im     (corr_y_im[1]),
    .cpe_phasor_valid  (phasor_valid),
    .cpe_phasor_x_re   (phasor_x_re),
    .cpe_phasor_x_im   (phasor_x_im),
    .cpe_phasor_y_re   (phasor_y_re),
    .cpe_phasor_y_im   (phasor_y_im),
    .cfg_window        (cfg_window),
    .sts_coef_valid    (sts_coef_valid[1]),
    .sts_busy          (sts_busy[1]),
    .sts_bank          (sts_bank[1]),
    .sts_update_done   (sts_update_done[1]),
    .sts_drop          (sts_drop[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  feq_part u_part2 (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .part_id           (2'd2),
    .in_valid          (part_in_valid),
    .in_sym            (part_in_sym),
    .in_train          (part_in_train),
    .in_data           (part_in_data[95:64]),
    .out_valid         (part_out_valid[2]),
    .out_sym           (part_out_sym[2]),
    .out_train         (part_out_train[2]),
    .out_data          (part_out_data[2]),
    .edge_lo_in_valid  (edge_lo_in_valid[2]),
    .edge_lo_in_data   (edge_lo_in_data[2]),
    .edge_hi_in_valid  (edge_hi_in_valid[2]),
    .edge_hi_in_data   (edge_hi_in_data[2]),
    .edge_lo_out_valid (edge_lo_out_valid[2]),
    .edge_lo_out_data  (edge_lo_out_data[2]),
    .edge_hi_out_valid (edge_hi_out_valid[2]),
    .edge_hi_out_data  (edge_hi_out_data[2]),
    .cpe_corr_valid    (corr_valid[2]),
    .cpe_corr_x_re     (corr_x_re[2]),
    .cpe_corr_x_im     (corr_x_im[2]),
    .cpe_corr_y_re     (corr_y_re[2]),
    .cpe_corr_y_im     (corr_y_im[2]),
    .cpe_phasor_valid  (phasor_valid),
    .cpe_phasor_x_re   (phasor_x_re),
    .cpe_phasor_x_im   (phasor_x_im),
    .cpe_phasor_y_re   (phasor_y_re),
    .cpe_phasor_y_im   (phasor_y_im),
    .cfg_window        (cfg_window),
    .sts_coef_valid    (sts_coef_valid[2]),
    .sts_busy          (sts_busy[2]),
    .sts_bank          (sts_bank[2]),
    .sts_update_done   (sts_update_done[2]),
    .sts_drop          (sts_drop[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  feq_part u_part3 (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .part_id           (2'd3),
    .in_valid          (part_in_valid),
    .in_sym            (part_in_sym),
    .in_train          (part_in_train),
    .in_data           (part_in_data[127:96]),
    .out_valid         (part_out_valid[3]),
    .out_sym           (part_out_sym[3]),
    .out_train         (part_out_train[3]),
    .out_data          (part_out_data[3]),
    .edge_lo_in_valid  (edge_lo_in_valid[3]),
    .edge_lo_in_data   (edge_lo_in_data[3]),
    .edge_hi_in_valid  (edge_hi_in_valid[3]),
    .edge_hi_in_data   (edge_hi_in_data[3]),
    .edge_lo_out_valid (edge_lo_out_valid[3]),
    .edge_lo_out_data  (edge_lo_out_data[3]),
    .edge_hi_out_valid (edge_hi_out_valid[3]),
    .edge_hi_out_data  (edge_hi_out_data[3]),
    .cpe_corr_valid    (corr_valid[3]),
    .cpe_corr_x_re     (corr_x_re[3]),
    .cpe_corr_x_im     (corr_x_im[3]),
    .cpe_corr_y_re     (corr_y_re[3]),
    .cpe_corr_y_im     (corr_y_im[3]),
    .cpe_phasor_valid  (phasor_valid),
    .cpe_phasor_x_re   (phasor_x_re),
    .cpe_phasor_x_im   (phasor_x_im),
    .cpe_phasor_y_re   (phasor_y_re),
    .cpe_phasor_y_im   (phasor_y_im),
    .cfg_window        (cfg_window),
    .sts_coef_valid    (sts_coef_valid[3]),
    .sts_busy          (sts_busy[3]),
    .sts_bank          (sts_bank[3]),
    .sts_update_done   (sts_update_done[3]),
    .sts_drop          (sts_drop[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // REORDER AND OUTPUT
  logic         read_valid;
  logic         read_sym;
  logic         read_train;
  logic [127:0] read_data;

  feq_reorder u_reorder (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .part_valid (part_out_valid[0]),
    .part_sym   (part_out_sym[0]),
    .part_train (part_out_train[0]),
    .part_data  (part_out_data),
    .read_valid (read_valid),
    .read_sym   (read_sym),
    .read_train (read_train),
    .read_data  (read_data)
  );

  feq_top_out u_top_out (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .read_valid (read_valid),
    .read_sym   (read_sym),
    .read_train (read_train),
    .read_data  (read_data),
    .out_valid  (out_valid),
    .out_sym    (out_sym),
    .out_train  (out_train),
    .out_data   (out_data)
  );

  // SCAN
  // The top's own chains are stitched in the layout; until then their outputs are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[20:16];
  assign scan_out[20:16] = '0;

endmodule
