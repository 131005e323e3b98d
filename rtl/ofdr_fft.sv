// Forward transform: 1,024-point radix-2^2 single-delay-feedback pipeline,
// decimation in time, bit-reversed input, natural-order output. Each buffer
// pair is the input of a first-stage butterfly, whose sum and difference go
// out on successive edges into nine feedback stages of spans 2 to 512, with
// twiddle multipliers ahead of the spans 4, 16, 64 and 256. The pipeline
// clock runs from the first pair of a record until its last bin has left.
module ofdr_fft (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               pair_valid,
  input  logic               pair_first,
  input  logic signed [15:0] pair_a_re,
  input  logic signed [15:0] pair_a_im,
  input  logic signed [15:0] pair_b_re,
  input  logic signed [15:0] pair_b_im,
  input  logic [7:0]         pair_sweep,
  output logic               bin_valid,
  output logic               bin_first,
  output logic [9:0]         bin_index,
  output logic signed [15:0] bin_re,
  output logic signed [15:0] bin_im,
  output logic [7:0]         bin_sweep
);

  // Edges from the one that takes pair_first in to the one at which the next
  // unit takes bin_first: the pair stage, nine feedback stages of 2^n + 1
  // edges, four multipliers, the output register and the edge that samples it.
  localparam int TWIDDLE_EDGES = 3;
  localparam int FFT_DELAY = 1 + 1 + (1022 + 9) + 4 * TWIDDLE_EDGES + 1;

  // The enable must also cover the edge that clears bin_valid after the
  // last bin, so that the output does not freeze with bin_valid high.
  localparam int ENABLE_EDGES = FFT_DELAY - 1 + 1024;

  // input register
  logic               input_valid;
  logic               input_first;
  logic signed [15:0] input_a_re;
  logic signed [15:0] input_a_im;
  logic signed [15:0] input_b_re;
  logic signed [15:0] input_b_im;
  logic [7:0]         input_sweep;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= pair_valid;
      input_first <= pair_valid & pair_first;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      input_a_re <= pair_a_re;
      input_a_im <= pair_a_im;
      input_b_re <= pair_b_re;
      input_b_im <= pair_b_im;
      input_sweep <= pair_sweep;
    end
  end

  // The pair stage sends each difference in the edge after its sum.
  pair_spacing: assert property (@(posedge clk) disable iff (!reset_n) pair_valid |-> !input_valid);

  // pipeline enable
  logic        enable;
  logic [11:0] enable_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      enable_count <= '0;
    end else if (pair_valid & pair_first) begin
      enable <= 1'b1;
      enable_count <= 12'(ENABLE_EDGES);
    end else if (enable_count != '0) begin
      enable <= enable_count != 12'd1;
      enable_count <= enable_count - 12'd1;
    end
  end

  // stage outputs, stage inputs and feedback delays
  logic signed [15:0] stage_re [10];
  logic signed [15:0] stage_im [10];
  logic               stage_first_next [10];
  logic [7:0]         stage_sweep [10];
  logic signed [15:0] feed_re [1:9];
  logic signed [15:0] feed_im [1:9];
  logic               feed_first_next [1:9];
  logic [7:0]         feed_sweep [1:9];
  logic [31:0]        delay_write [1:9];
  logic [31:0]        delay_read [1:9];
  logic signed [15:0] twiddle_re [4];
  logic signed [15:0] twiddle_im [4];
  logic               twiddle_first_next [4];
  logic [7:0]         twiddle_sweep [4];

  // twiddle multipliers ahead of the spans 4, 16, 64 and 256
  for (genvar i = 0; i < 4; i++) begin : u_twiddle
    logic twiddle_clk;

    ofdr_clock_gate u_clock_gate (
      .clk         (clk),
      .reset_n     (reset_n),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (twiddle_clk)
    );

    ofdr_fft_twiddle #(
      .SPAN_BITS (2 * i + 2)
    ) u_multiply (
      .clk            (twiddle_clk),
      .reset_n        (reset_n),
      .in_re          (stage_re[2 * i + 1]),
      .in_im          (stage_im[2 * i + 1]),
      .in_first_next  (stage_first_next[2 * i + 1]),
      .in_sweep       (stage_sweep[2 * i + 1]),
      .out_re         (twiddle_re[i]),
      .out_im         (twiddle_im[i]),
      .out_first_next (twiddle_first_next[i]),
      .out_sweep      (twiddle_sweep[i])
    );
  end

  // stages of span 2^n, the first one without a delay
  logic stage_clk [10];

  for (genvar n = 0; n < 10; n++) begin : u_stage
    ofdr_clock_gate u_clock_gate (
      .clk         (clk),
      .reset_n     (reset_n),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );

    if (n == 0) begin : g_pair
      ofdr_fft_pair u_pair (
        .clk      (stage_clk[0]),
        .in_valid (input_valid),
        .in_a_re  (input_a_re),
        .in_a_im  (input_a_im),
        .in_b_re  (input_b_re),
        .in_b_im  (input_b_im),
        .out_re   (stage_re[0]),
        .out_im   (stage_im[0])
      );

      // the pair stage puts out sample 0 one edge after the input register
      assign stage_first_next[0] = input_first;
      assign stage_sweep[0] = input_sweep;
    end else if (n % 2 == 0) begin : g_after_twiddle
      assign feed_re[n] = twiddle_re[n / 2 - 1];
      assign feed_im[n] = twiddle_im[n / 2 - 1];
      assign feed_first_next[n] = twiddle_first_next[n / 2 - 1];
      assign feed_sweep[n] = twiddle_sweep[n / 2 - 1];
    end else begin : g_after_stage
      assign feed_re[n] = stage_re[n - 1];
      assign feed_im[n] = stage_im[n - 1];
      assign feed_first_next[n] = stage_first_next[n - 1];
      assign feed_sweep[n] = stage_sweep[n - 1];
    end

    if (n > 0) begin : g_feedback
      ofdr_fft_stage #(
        .SPAN_BITS (n),
        .ROTATE    (n % 2 == 1)
      ) u_feedback (
        .clk            (stage_clk[n]),
        .reset_n        (reset_n),
        .in_re          (feed_re[n]),
        .in_im          (feed_im[n]),
        .in_first_next  (feed_first_next[n]),
        .in_sweep       (feed_sweep[n]),
        .out_re         (stage_re[n]),
        .out_im         (stage_im[n]),
        .out_first_next (stage_first_next[n]),
        .out_sweep      (stage_sweep[n]),
        .delay_write    (delay_write[n]),
        .delay_read     (delay_read[n])
      );
    end

    // The butterfly register already counts one edge of the delay.
    if (n > 0 && n <= 6) begin : g_flops
      ofdr_fft_delay #(
        .LENGTH ((1 << n) - 1)
      ) u_delay (
        .clk      (stage_clk[n]),
        .data_in  (delay_write[n]),
        .data_out (delay_read[n])
      );
    end
  end

  // memory delays of 128, 256 and 512
  logic [7:0] address_write_128;
  logic [7:0] address_read_128;
  logic [7:0] address_write_256;
  logic [7:0] address_read_256;
  logic [8:0] address_write_512;
  logic [8:0] address_read_512;

  ofdr_fft_memory_address #(
    .ADDRESS_BITS (8),
    .USED_BITS    (7)
  ) u_address128 (
    .clk           (stage_clk[7]),
    .reset_n       (reset_n),
    .write_address (address_write_128),
    .read_address  (address_read_128)
  );

  ofdr_sram_2p256x32 u_delay128 (
    .clk           (clk),
    .write_enable  (enable),
    .write_address (address_write_128),
    .write_data    (delay_write[7]),
    .write_mask    (32'hffff_ffff),
    .read_enable   (enable),
    .read_address  (address_read_128),
    .read_data     (delay_read[7])
  );

  ofdr_fft_memory_address #(
    .ADDRESS_BITS (8),
    .USED_BITS    (8)
  ) u_address256 (
    .clk           (stage_clk[8]),
    .reset_n       (reset_n),
    .write_address (address_write_256),
    .read_address  (address_read_256)
  );

  ofdr_sram_2p256x32 u_delay256 (
    .clk           (clk),
    .write_enable  (enable),
    .write_address (address_write_256),
    .write_data    (delay_write[8]),
    .write_mask    (32'hffff_ffff),
    .read_enable   (enable),
    .read_address  (address_read_256),
    .read_data     (delay_read[8])
  );

  ofdr_fft_memory_address #(
    .ADDRESS_BITS (9),
    .USED_BITS    (9)
  ) u_address512 (
    .clk           (stage_clk[9]),
    .reset_n       (reset_n),
    .write_address (address_write_512),
    .read_address  (address_read_512)
  );

  ofdr_sram_2p512x32 u_delay512 (
    .clk           (clk),
    .write_enable  (enable),
    .write_address (address_write_512),
    .write_data    (delay_write[9]),
    .write_mask    (32'hffff_ffff),
    .read_enable   (enable),
    .read_address  (address_read_512),
    .read_data     (delay_read[9])
  );

  // output register
  logic output_clk;

  ofdr_clock_gate u_output_clock_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  logic output_first;

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      output_first <= 1'b0;
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_index <= '0;
    end else begin
      output_first <= stage_first_next[9];
      bin_first <= output_first;
      if (output_first) begin
        bin_valid <= 1'b1;
        bin_index <= '0;
      end else if (bin_valid) begin
        bin_valid <= bin_index != 10'd1023;
        bin_index <= bin_index + 10'd1;
      end
    end
  end

  always_ff @(posedge output_clk) begin
    bin_re <= stage_re[9];
    bin_im <= stage_im[9];
    if (output_first) begin
      bin_sweep <= stage_sweep[9];
    end
  end

endmodule
