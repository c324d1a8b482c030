// APB registers and the bridge that carries the window to the clk side and the status back.
module feq_apb (
  input  logic        apb_clk,
  input  logic        apb_reg_rst_n,
  input  logic        apb_bridge_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_bridge_rst_n,
  input  logic [3:0]  sts_coef_valid,     // one bit per partition
  input  logic [3:0]  sts_busy,
  input  logic [3:0]  sts_bank,
  input  logic        sts_update_done,    // partition 0
  input  logic        sts_drop,           // partition 0
  output logic [3:0]  cfg_window,
  output logic        window_ready        // a window has arrived since rst_n
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4645_5101;
  localparam logic [3:0]  WINDOW_RESET = 4'd5;

  // CLK SIDE

  // PARTITION STATUS REGISTERS
  logic [3:0] coef_valid;
  logic [3:0] busy;
  logic [3:0] bank;
  logic       update_done;
  logic       drop;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      coef_valid <= '0;
      busy <= '0;
      bank <= '0;
      update_done <= 1'b0;
      drop <= 1'b0;
    end else begin
      coef_valid <= sts_coef_valid;
      busy <= sts_busy;
      bank <= sts_bank;
      update_done <= sts_update_done;
      drop <= sts_drop;
    end
  end

  // COUNTERS
  logic [7:0] updates;
  logic [7:0] dropped;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      updates <= '0;
      dropped <= '0;
    end else begin
      if (update_done) begin
        updates <= updates + 8'd1;
      end
      if (drop && dropped != 8'hff) begin
        dropped <= dropped + 8'd1;
      end
    end
  end

  // STATUS WORD
  // Bits 3:0 are COEF_VALID, BUSY, BANK and MISMATCH, then UPDATES and DROPPED.
  logic        mismatch;
  logic [19:0] status;

  assign mismatch = (coef_valid != {4{coef_valid[0]}}) | (busy != {4{busy[0]}}) | (bank != {4{bank[0]}});
  assign status = {dropped, updates, mismatch, bank[0], |busy, &coef_valid};

  // WINDOW RECEIVER
  logic [3:0] set_data;
  logic       set_req;
  logic       set_req_sync;
  logic       set_ack;
  logic       set_capture;

  feq_sync u_sync_set_req (
    .clk (clk),
    .d   (set_req),
    .q   (set_req_sync)
  );

  assign set_capture = set_req_sync & ~set_ack;

  always_ff @(posedge clk) begin
    if (!clk_bridge_rst_n) begin
      set_ack <= 1'b0;
      cfg_window <= WINDOW_RESET;
    end else if (set_capture) begin
      set_ack <= 1'b1;
      cfg_window <= set_data;
    end else if (!set_req_sync) begin
      set_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      window_ready <= 1'b0;
    end else if (clk_bridge_rst_n && set_capture) begin
      window_ready <= 1'b1;
    end
  end

  // STATUS SENDER
  // The status is sampled when a transfer starts and held until the APB side has taken it.
  logic [19:0] status_hold;
  logic        status_req;
  logic        status_ack;
  logic        status_ack_sync;
  logic        status_start;

  feq_sync u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign status_start = ~status_req & ~status_ack_sync;

  always_ff @(posedge clk) begin
    if (!clk_bridge_rst_n) begin
      status_req <= 1'b0;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_bridge_rst_n && status_start) begin
      status_hold <= status;
    end
  end

  // APB SIDE

  // TRANSFER DECODE
  logic setup;
  logic access_write;
  logic address_id;
  logic address_window;
  logic address_status;
  logic address_error;

  assign setup = apb_psel & ~apb_penable;
  assign access_write = apb_psel & apb_penable & apb_pwrite;
  assign address_id = apb_paddr == ADDR_ID;
  assign address_window = apb_paddr == ADDR_WINDOW;
  assign address_status = apb_paddr == ADDR_STATUS;
  assign address_error = ~(address_id | address_window | address_status);

  // WINDOW REGISTER
  logic [3:0] window;
  logic       window_write;

  // A transfer answered with PSLVERR has no effect, so a write whose setup phase
  // met the register reset is refused rather than lost.
  assign window_write = access_write & address_window & ~apb_pslverr;

  always_ff @(posedge apb_clk) begin
    if (!apb_reg_rst_n) begin
      window <= WINDOW_RESET;
    end else if (window_write) begin
      window <= apb_pwdata[3:0];
    end
  end

  // WINDOW SENDER
  // A write during a transfer leaves the request pending, so the last value always follows.
  logic set_pending;
  logic set_ack_sync;
  logic set_start;

  feq_sync u_sync_set_ack (
    .clk (apb_clk),
    .d   (set_ack),
    .q   (set_ack_sync)
  );

  assign set_start = set_pending & ~set_req & ~set_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_bridge_rst_n) begin
      set_pending <= 1'b1;
      set_req <= 1'b0;
    end else begin
      if (window_write) begin
        set_pending <= 1'b1;
      end else if (set_start) begin
        set_pending <= 1'b0;
      end
      if (set_start) begin
        set_req <= 1'b1;
      end else if (set_ack_sync) begin
        set_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_bridge_rst_n && set_start) begin
      set_data <= window;
    end
  end

  // STATUS RECEIVER
  logic        status_req_sync;
  logic        status_valid;
  logic [19:0] status_value;

  feq_sync u_sync_status_req (
    .clk (apb_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_bridge_rst_n) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else if (status_req_sync && !status_ack) begin
      status_ack <= 1'b1;
      status_valid <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_bridge_rst_n && status_req_sync && !status_ack) begin
      status_value <= status_hold;
    end
  end

  // READ SELECT AND RESPONSE
  // The register and the response are chosen at the end of the setup phase, because the port
  // budgets leave no time for a path from apb_paddr to apb_prdata. These flip-flops have no reset,
  // so that an access in the first cycle after apb_rst_n is answered.
  logic error;
  logic read_id;
  logic read_window;
  logic read_status;

  assign error = address_error
               | (apb_pwrite & (address_id | address_status))
               | (~apb_pwrite & address_status & ~status_valid)
               | ~apb_reg_rst_n;

  // A read refused during the register reset returns zero, as every PSLVERR does.
  always_ff @(posedge apb_clk) begin
    read_id <= setup & ~apb_pwrite & address_id & apb_reg_rst_n;
    read_window <= setup & ~apb_pwrite & address_window & apb_reg_rst_n;
    read_status <= setup & ~apb_pwrite & address_status & status_valid & apb_reg_rst_n;
    apb_pslverr <= setup & error;
  end

  assign apb_prdata = ({32{read_id}} & ID_VALUE)
                    | ({32{read_window}} & {28'd0, window})
                    | ({32{read_status}} & {8'd0, status_value[19:4], 4'd0, status_value[3:0]});

  assign apb_pready = 1'b1;

endmodule
