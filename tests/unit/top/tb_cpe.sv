// Unit testbench of the common-phase unit against the specification's phasor arithmetic.
`timescale 1ns / 1ps

module tb_cpe;

  import tb_top_model::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.4445ns clk = ~clk;

  logic               corr_valid = 1'b0;
  logic signed [20:0] corr_x_re [4];
  logic signed [20:0] corr_x_im [4];
  logic signed [20:0] corr_y_re [4];
  logic signed [20:0] corr_y_im [4];
  logic               phasor_valid;
  logic signed [15:0] phasor_x_re;
  logic signed [15:0] phasor_x_im;
  logic signed [15:0] phasor_y_re;
  logic signed [15:0] phasor_y_im;

  feq_cpe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .corr_valid   (corr_valid),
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

  // SCOREBOARD
  // A correlation at the partition outputs in cycle c gives the phasor at the outputs in cycle c + 13.
  typedef struct {
    longint cycle;
    longint x_re;
    longint x_im;
    longint y_re;
    longint y_im;
  } expect_t;

  expect_t expected [$];
  longint  cycle = 0;
  int      checks = 0;
  int      errors = 0;
  real     worst_magnitude = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.size() > 0 && expected[0].cycle < cycle) begin
        $display("ERROR cycle %0d: no phasor for the correlation expected in cycle %0d", cycle, expected[0].cycle);
        errors++;
        void'(expected.pop_front());
      end
      if (phasor_valid) begin
        if (expected.size() == 0 || expected[0].cycle != cycle) begin
          $display("ERROR cycle %0d: phasor without a correlation 13 cycles earlier", cycle);
          errors++;
        end else begin
          if (phasor_x_re != 16'(expected[0].x_re) || phasor_x_im != 16'(expected[0].x_im)
              || phasor_y_re != 16'(expected[0].y_re) || phasor_y_im != 16'(expected[0].y_im)) begin
            $display("ERROR cycle %0d: phasor X (%0d, %0d) Y (%0d, %0d), expected X (%0d, %0d) Y (%0d, %0d)",
                     cycle, phasor_x_re, phasor_x_im, phasor_y_re, phasor_y_im,
                     expected[0].x_re, expected[0].x_im, expected[0].y_re, expected[0].y_im);
            errors++;
          end else begin
            checks++;
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  // STIMULUS
  localparam longint FULL = 64'sd4194300;     // four partitions at 2^20 - 1
  localparam longint LOWEST = -64'sd4194304;  // four partitions at -2^20

  task automatic send(input longint x_re [4], input longint x_im [4], input longint y_re [4], input longint y_im [4]);
    expect_t item;
    longint  sum [4];
    longint  magnitude;
    real     deviation;
    sum = '{0, 0, 0, 0};
    for (int part = 0; part < 4; part++) begin
      corr_x_re[part] = 21'(x_re[part]);
      corr_x_im[part] = 21'(x_im[part]);
      corr_y_re[part] = 21'(y_re[part]);
      corr_y_im[part] = 21'(y_im[part]);
      sum[0] += x_re[part];
      sum[1] += x_im[part];
      sum[2] += y_re[part];
      sum[3] += y_im[part];
    end
    item.cycle = cycle + 13;
    unit_phasor(sum[0], sum[1], item.x_re, item.x_im);
    unit_phasor(sum[2], sum[3], item.y_re, item.y_im);
    magnitude = item.x_re * item.x_re + item.x_im * item.x_im;
    deviation = $sqrt(real'(magnitude)) - 16384.0;
    if (deviation < 0.0) begin
      deviation = -deviation;
    end
    if ((sum[0] != 0 || sum[1] != 0) && deviation > worst_magnitude) begin
      worst_magnitude = deviation;
    end
    expected.push_back(item);
    corr_valid = 1'b1;
    @(negedge clk);
    corr_valid = 1'b0;
  endtask

  // Four partitions that add up to the given sum, each within 21 bits.
  function automatic void split(input longint total, output longint parts [4]);
    longint rest;
    rest = total;
    for (int part = 0; part < 3; part++) begin
      longint low;
      longint high;
      low = rest - 64'sd1048575 * (3 - part);
      high = rest + 64'sd1048576 * (3 - part);
      if (low < -64'sd1048576) begin
        low = -64'sd1048576;
      end
      if (high > 64'sd1048575) begin
        high = 64'sd1048575;
      end
      parts[part] = low + longint'($urandom_range(0, 32'(high - low)));
      rest -= parts[part];
    end
    parts[3] = rest;
  endfunction

  task automatic send_sums(input longint x_re, input longint x_im, input longint y_re, input longint y_im);
    longint parts_x_re [4];
    longint parts_x_im [4];
    longint parts_y_re [4];
    longint parts_y_im [4];
    split(x_re, parts_x_re);
    split(x_im, parts_x_im);
    split(y_re, parts_y_re);
    split(y_im, parts_y_im);
    send(parts_x_re, parts_x_im, parts_y_re, parts_y_im);
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic longint random_sum();
    int     length;
    longint value;
    length = $urandom_range(1, 23);
    value = longint'($urandom) & ((64'sd1 <<< length) - 1);
    value = value | (64'sd1 <<< (length - 1));
    if (value > FULL) begin
      value = FULL;
    end
    return $urandom_range(0, 1) == 1 ? -value : value;
  endfunction

  initial begin
    longint parts [4];
    for (int part = 0; part < 4; part++) begin
      corr_x_re[part] = '0;
      corr_x_im[part] = '0;
      corr_y_re[part] = '0;
      corr_y_im[part] = '0;
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // CORNERS
    send_sums(0, 0, 0, 0);
    gap(20);
    send_sums(FULL, FULL, LOWEST, LOWEST);
    gap(20);
    send_sums(LOWEST, 0, 0, LOWEST);
    gap(20);
    send_sums(FULL, LOWEST, LOWEST, FULL);
    gap(20);
    parts = '{-64'sd1048576, -64'sd1048576, -64'sd1048576, -64'sd1048576};
    send(parts, parts, parts, parts);
    gap(20);

    // EACH AXIS AT EVERY BIT LENGTH
    // Each value is sent at every spacing from back to back up to past the pipeline depth.
    for (int length = 1; length <= 23; length++) begin
      longint top;
      longint low_end;
      top = (64'sd1 <<< length) - 1;
      low_end = 64'sd1 <<< (length - 1);
      if (top > FULL) begin
        top = FULL;
      end
      if (low_end > FULL) begin
        low_end = FULL;
      end
      send_sums(top, 0, 0, top);
      gap(1);
      send_sums(-top, 0, 0, -top);
      send_sums(low_end, 0, 0, low_end);
      send_sums(-low_end, 0, 0, -low_end);
      send_sums(top, top, -top, top);
      send_sums(top, -top, -top, -top);
      send_sums(low_end, -low_end, top, low_end);
      gap(20);
    end
    send_sums(LOWEST, 0, 0, LOWEST);
    send_sums(0, LOWEST, LOWEST, 0);
    gap(20);

    // SPACINGS
    for (int spacing = 0; spacing <= 16; spacing++) begin
      repeat (6) begin
        send_sums(random_sum(), random_sum(), random_sum(), random_sum());
        gap(spacing);
      end
      gap(20);
    end

    // EVERY NORMALIZED MAGNITUDE
    // Sums of bit length 15 are not shifted, so this walks every real part of cn with a random imaginary part.
    for (longint value = 16384; value < 32768; value++) begin
      longint other;
      other = longint'($urandom_range(0, 32'(value)));
      send_sums(value, $urandom_range(0, 1) == 1 ? -other : other, -value, 0);
    end
    gap(20);

    // RANDOM PARTITION SUMS
    repeat (20000) begin
      longint values [4][4];
      for (int part = 0; part < 4; part++) begin
        for (int field = 0; field < 4; field++) begin
          values[field][part] = longint'($signed(21'($urandom)));
        end
      end
      send(values[0], values[1], values[2], values[3]);
      gap($urandom_range(0, 3));
    end
    repeat (20000) begin
      send_sums(random_sum(), random_sum(), random_sum(), random_sum());
    end
    repeat (2000) begin
      send_sums(random_sum(), 0, 0, random_sum());
    end
    gap(30);

    if (expected.size() != 0) begin
      $display("ERROR: %0d phasors never arrived", expected.size());
      errors++;
    end
    $display("tb_cpe: worst magnitude error of a phasor %0.2f LSB of 16384", worst_magnitude);
    $display("tb_cpe: %0d passed, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_cpe failed");
    end
    $finish;
  end

endmodule
