// One quarter of the equalizer: estimation, inversion, equalization and common-phase rotation.
module feq_part #(
  parameter int INV_MULTS   = 2,
  parameter int SCAN_CHAINS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             part_id,

  input  logic                   in_valid,
  input  logic                   in_sym,
  input  logic                   in_train,
  input  logic [31:0]            in_data,
  output logic                   out_valid,
  output logic                   out_sym,
  output logic                   out_train,
  output logic [31:0]            out_data,

  input  logic                   edge_lo_in_valid,
  input  logic [39:0]            edge_lo_in_data,
  input  logic                   edge_hi_in_valid,
  input  logic [39:0]            edge_hi_in_data,
  output logic                   edge_lo_out_valid,
  output logic [39:0]            edge_lo_out_data,
  output logic                   edge_hi_out_valid,
  output logic [39:0]            edge_hi_out_data,

  output logic                   cpe_corr_valid,
  output logic signed [20:0]     cpe_corr_x_re,
  output logic signed [20:0]     cpe_corr_x_im,
  output logic signed [20:0]     cpe_corr_y_re,
  output logic signed [20:0]     cpe_corr_y_im,
  input  logic                   cpe_phasor_valid,
  input  logic signed [15:0]     cpe_phasor_x_re,
  input  logic signed [15:0]     cpe_phasor_x_im,
  input  logic signed [15:0]     cpe_phasor_y_re,
  input  logic signed [15:0]     cpe_phasor_y_im,

  input  logic [3:0]             cfg_window,
  output logic                   sts_coef_valid,
  output logic                   sts_busy,
  output logic                   sts_bank,
  output logic                   sts_update_done,
  output logic                   sts_drop,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET PORT REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // STAGE 0 BEAT STREAM
  logic        s0_valid;
  logic        s0_sym;
  logic        s0_train;
  logic [31:0] s0_data;
  logic [6:0]  s0_k;
  logic [1:0]  s0_ref;
  logic        s0_pilot;

  feq_in u_in (
    .clk      (clk),
    .rst_n    (reset_n),
    .part_id  (part_id),
    .in_valid (in_valid),
    .in_sym   (in_sym),
    .in_train (in_train),
    .in_data  (in_data),
    .s0_valid (s0_valid),
    .s0_sym   (s0_sym),
    .s0_train (s0_train),
    .s0_data  (s0_data),
    .s0_k     (s0_k),
    .s0_ref   (s0_ref),
    .s0_pilot (s0_pilot)
  );

  // TRAINING AND BANK CONTROL
  logic       s0_bank;
  logic       s0_identity;
  logic       train_valid;
  logic       train_col_y;
  logic [3:0] train_window;
  logic       inv_start;
  logic       inv_done;
  logic       inv_bank;

  feq_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_window      (cfg_window),
    .s0_valid        (s0_valid),
    .s0_sym          (s0_sym),
    .s0_train        (s0_train),
    .s0_k            (s0_k),
    .s0_bank         (s0_bank),
    .s0_identity     (s0_identity),
    .train_valid     (train_valid),
    .train_col_y     (train_col_y),
    .train_window    (train_window),
    .inv_start       (inv_start),
    .inv_done        (inv_done),
    .inv_bank        (inv_bank),
    .sts_coef_valid  (sts_coef_valid),
    .sts_busy        (sts_busy),
    .sts_bank        (sts_bank),
    .sts_update_done (sts_update_done),
    .sts_drop        (sts_drop)
  );

  // LEAST-SQUARES ESTIMATE
  logic        ls_valid;
  logic        ls_col_y;
  logic [6:0]  ls_k;
  logic [39:0] ls_data;

  feq_ls u_ls (
    .clk         (clk),
    .rst_n       (reset_n),
    .s0_valid    (s0_valid),
    .s0_data     (s0_data),
    .s0_k        (s0_k),
    .s0_ref      (s0_ref),
    .train_valid (train_valid),
    .train_col_y (train_col_y),
    .ls_valid    (ls_valid),
    .ls_col_y    (ls_col_y),
    .ls_k        (ls_k),
    .ls_data     (ls_data)
  );

  // AVERAGING AND COLUMN MEMORIES
  logic        col_rd_en;
  logic [6:0]  col_rd_addr;
  logic [63:0] col_x_rdata;
  logic [63:0] col_y_rdata;

  feq_avg u_avg (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .part_id           (part_id),
    .window            (train_window),
    .ls_valid          (ls_valid),
    .ls_col_y          (ls_col_y),
    .ls_k              (ls_k),
    .ls_data           (ls_data),
    .edge_lo_in_valid  (edge_lo_in_valid),
    .edge_lo_in_data   (edge_lo_in_data),
    .edge_hi_in_valid  (edge_hi_in_valid),
    .edge_hi_in_data   (edge_hi_in_data),
    .edge_lo_out_valid (edge_lo_out_valid),
    .edge_lo_out_data  (edge_lo_out_data),
    .edge_hi_out_valid (edge_hi_out_valid),
    .edge_hi_out_data  (edge_hi_out_data),
    .col_rd_en         (col_rd_en),
    .col_rd_addr       (col_rd_addr),
    .col_x_rdata       (col_x_rdata),
    .col_y_rdata       (col_y_rdata)
  );

  // INVERSION
  logic        coef_wr_en;
  logic [6:0]  coef_wr_addr;
  logic [95:0] coef_wr_data;

  feq_inv #(
    .INV_MULTS (INV_MULTS)
  ) u_inv (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (inv_start),
    .done         (inv_done),
    .col_rd_en    (col_rd_en),
    .col_rd_addr  (col_rd_addr),
    .col_x_rdata  (col_x_rdata),
    .col_y_rdata  (col_y_rdata),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data)
  );

  // COEFFICIENT BANKS
  logic [95:0] s2_coef;

  feq_coef u_coef (
    .clk         (clk),
    .scan_en     (scan_en),
    .wr_en       (coef_wr_en),
    .wr_bank     (inv_bank),
    .wr_addr     (coef_wr_addr),
    .wr_data     (coef_wr_data),
    .rd_en       (s0_valid),
    .rd_bank     (s0_bank),
    .rd_identity (s0_identity),
    .rd_addr     (s0_k),
    .rd_data     (s2_coef)
  );

  // EQUALIZER
  logic        s5_valid;
  logic        s5_sym;
  logic        s5_train;
  logic        s5_pilot;
  logic [1:0]  s5_ref;
  logic [63:0] s5_data;

  feq_eq u_eq (
    .clk      (clk),
    .rst_n    (reset_n),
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

  // PILOT CORRELATION
  feq_pilot u_pilot (
    .clk            (clk),
    .rst_n          (reset_n),
    .s5_valid       (s5_valid),
    .s5_sym         (s5_sym),
    .s5_pilot       (s5_pilot),
    .s5_ref         (s5_ref),
    .s5_data        (s5_data),
    .cpe_corr_valid (cpe_corr_valid),
    .cpe_corr_x_re  (cpe_corr_x_re),
    .cpe_corr_x_im  (cpe_corr_x_im),
    .cpe_corr_y_re  (cpe_corr_y_re),
    .cpe_corr_y_im  (cpe_corr_y_im)
  );

  // DELAY LINE
  logic        d150_sym;
  logic        d151_valid;
  logic        d151_sym;
  logic        d151_train;
  logic [63:0] d151_data;

  feq_delay u_delay (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .s5_valid   (s5_valid),
    .s5_sym     (s5_sym),
    .s5_train   (s5_train),
    .s5_data    (s5_data),
    .d150_sym   (d150_sym),
    .d151_valid (d151_valid),
    .d151_sym   (d151_sym),
    .d151_train (d151_train),
    .d151_data  (d151_data)
  );

  // COMMON-PHASE ROTATION AND OUTPUT PORT
  feq_rot u_rot (
    .clk              (clk),
    .rst_n            (reset_n),
    .d150_sym         (d150_sym),
    .d151_valid       (d151_valid),
    .d151_sym         (d151_sym),
    .d151_train       (d151_train),
    .d151_data        (d151_data),
    .cpe_phasor_valid (cpe_phasor_valid),
    .cpe_phasor_x_re  (cpe_phasor_x_re),
    .cpe_phasor_x_im  (cpe_phasor_x_im),
    .cpe_phasor_y_re  (cpe_phasor_y_re),
    .cpe_phasor_y_im  (cpe_phasor_y_im),
    .out_valid        (out_valid),
    .out_sym          (out_sym),
    .out_train        (out_train),
    .out_data         (out_data)
  );

  // SCAN
  // Chains are stitched in the layout; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
