// Reference model of the training reference, the least-squares estimate and the frequency averaging.
package front_model;

  // RECIPROCALS OF THE BIN COUNT
  function automatic int recip(input int count);
    case (count)
      1:       return 4096;
      2:       return 2048;
      3:       return 1365;
      4:       return 1024;
      5:       return 819;
      6:       return 683;
      7:       return 585;
      8:       return 512;
      9:       return 455;
      default: return -1;
    endcase
  endfunction

  function automatic int clamp_window(input int setting);
    if (setting == 0) begin
      return 1;
    end
    if (setting > 9) begin
      return 9;
    end
    return setting;
  endfunction

  // PRBS-11 BITS p_0 TO p_1023
  function automatic void prbs_bits(output bit bits [1024]);
    bit [10:0] state;
    state = 11'h7FF;
    for (int n = 0; n < 1024; n++) begin
      bits[n] = state[10];
      state = {state[9:0], state[10] ^ state[8]};
    end
  endfunction

  // LEAST-SQUARES ESTIMATE OF ONE RECEIVED POLARIZATION
  function automatic void estimate(input int ri, input int rq, input bit p_i, input bit p_q,
                                   output int re, output int im);
    int si;
    int sq;
    si = p_i ? -1 : 1;
    sq = p_q ? -1 : 1;
    re = ri * si + rq * sq;
    im = rq * si - ri * sq;
  endfunction

  function automatic int field(input logic [31:0] lane, input int index);
    return int'(signed'(lane[8*index +: 8]));
  endfunction

  // Estimates of one symbol, 512 global bins, parts X_re, X_im, Y_re, Y_im.
  function automatic void symbol_estimates(input logic [31:0] lanes [4][128], input bit bits [1024],
                                           output int parts [512][4]);
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 128; k++) begin
        int g;
        g = 128 * q + k;
        estimate(field(lanes[q][k], 0), field(lanes[q][k], 1), bits[2*g], bits[2*g+1], parts[g][0], parts[g][1]);
        estimate(field(lanes[q][k], 2), field(lanes[q][k], 3), bits[2*g], bits[2*g+1], parts[g][2], parts[g][3]);
      end
    end
  endfunction

  function automatic logic [39:0] edge_word(input int parts [512][4], input int g);
    logic [39:0] word;
    for (int p = 0; p < 4; p++) begin
      word[10*p +: 10] = 10'(parts[g][p]);
    end
    return word;
  endfunction

  // AVERAGED COLUMN WORD OF GLOBAL BIN g
  function automatic logic [63:0] column_word(input int parts [512][4], input int g, input int window);
    logic [63:0] word;
    int low;
    int high;
    int count;
    low = g - window / 2;
    high = g + (window + 1) / 2 - 1;
    if (low < 0) begin
      low = 0;
    end
    if (high > 511) begin
      high = 511;
    end
    count = high - low + 1;
    for (int p = 0; p < 4; p++) begin
      int sum;
      int average;
      sum = 0;
      for (int b = low; b <= high; b++) begin
        sum += parts[b][p];
      end
      average = (sum * recip(count) + 32) >>> 6;
      word[16*p +: 16] = 16'(average);
    end
    return word;
  endfunction

endpackage
