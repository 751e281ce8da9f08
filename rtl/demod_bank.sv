// Oscillators, mixers and accumulators of all tones, on the demodulator clock.
// The samples are registered once more here so that they meet the oscillator outputs, and
// the window markers from each oscillator are delayed by the two mixer stages so that they
// reach the accumulators with the products of their samples.

module demod_bank #(
  parameter int NUM_TONES = 4
) (
  input  logic                      clk,
  input  logic                      arst_n,
  input  logic                      window_strobe,
  input  logic                      window_keep,
  input  logic [NUM_TONES*32-1:0]   window_ftw,
  input  logic [11:0]               ym,
  input  logic [11:0]               yr,
  output logic [NUM_TONES*40-1:0]   hold_mc,
  output logic [NUM_TONES*40-1:0]   hold_ms,
  output logic [NUM_TONES*40-1:0]   hold_rc,
  output logic [NUM_TONES*40-1:0]   hold_rs
);

  logic signed [11:0] meas_sample;
  logic signed [11:0] ref_sample;

  // sample buses, aligned with the oscillator outputs
  always_ff @(posedge clk) begin
    meas_sample <= $signed(ym);
    ref_sample <= $signed(yr);
  end

  for (genvar t = 0; t < NUM_TONES; t++) begin : g_tone
    logic signed [13:0] sine;
    logic signed [13:0] cosine;
    logic               restart;
    logic               dump;
    logic [1:0]         restart_delay;
    logic [1:0]         dump_delay;
    logic signed [25:0] product_mc;
    logic signed [25:0] product_ms;
    logic signed [25:0] product_rc;
    logic signed [25:0] product_rs;

    nco u_nco (
      .clk(clk),
      .arst_n(arst_n),
      .strobe(window_strobe),
      .keep(window_keep),
      .ftw(window_ftw[t*32 +: 32]),
      .sine(sine),
      .cosine(cosine),
      .restart(restart),
      .dump(dump)
    );

    // markers through the mixer stages
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        restart_delay <= '0;
        dump_delay <= '0;
      end else begin
        restart_delay <= {restart_delay[0], restart};
        dump_delay <= {dump_delay[0], dump};
      end
    end

    // mixers
    mixer u_mixer_mc (
      .clk(clk),
      .sample(meas_sample),
      .wave(cosine),
      .product(product_mc)
    );

    mixer u_mixer_ms (
      .clk(clk),
      .sample(meas_sample),
      .wave(sine),
      .product(product_ms)
    );

    mixer u_mixer_rc (
      .clk(clk),
      .sample(ref_sample),
      .wave(cosine),
      .product(product_rc)
    );

    mixer u_mixer_rs (
      .clk(clk),
      .sample(ref_sample),
      .wave(sine),
      .product(product_rs)
    );

    // accumulators
    integrate_dump u_integrate_mc (
      .clk(clk),
      .product(product_mc),
      .restart(restart_delay[1]),
      .dump(dump_delay[1]),
      .hold(hold_mc[t*40 +: 40])
    );

    integrate_dump u_integrate_ms (
      .clk(clk),
      .product(product_ms),
      .restart(restart_delay[1]),
      .dump(dump_delay[1]),
      .hold(hold_ms[t*40 +: 40])
    );

    integrate_dump u_integrate_rc (
      .clk(clk),
      .product(product_rc),
      .restart(restart_delay[1]),
      .dump(dump_delay[1]),
      .hold(hold_rc[t*40 +: 40])
    );

    integrate_dump u_integrate_rs (
      .clk(clk),
      .product(product_rs),
      .restart(restart_delay[1]),
      .dump(dump_delay[1]),
      .hold(hold_rs[t*40 +: 40])
    );
  end

endmodule
