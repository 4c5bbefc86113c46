// ============================================================================
// clock_source.sv : core and word clocks in exact 9/8 ratio
// ============================================================================

`timescale 1fs/1fs

module clock_source
  import d2drx_tb_pkg::*;
(
  output logic core_clk,
  output logic rx_wclk [CHANNELS]
);

  // Nine core periods make one frame of eight word-clock periods. The frame is
  // rounded to 16 fs and the 18 core half periods are whole femtoseconds that
  // add up to it, so no clock drifts against another.
  real    period_ns;
  longint frame_fs;
  longint core_half_fs [18];
  longint phase_fs [CHANNELS];
  longint slip_fs  [CHANNELS];
  bit     running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    frame_fs = longint'(9.0 * period_ns * 1.0e6 / 16.0) * 16;
    for (int k = 0; k < 18; k++)
      core_half_fs[k] = frame_fs / 18 + ((k < frame_fs % 18) ? 1 : 0);
    for (int n = 0; n < CHANNELS; n++)
      slip_fs[n] = 0;
  end

  // +wclk_offset_ps=A,B,C,D delays each word clock further, to put the
  // channels out of phase. The delay is taken as slips after the first edge,
  // so that every domain sees edges during the power-on reset.
  longint offset_fs [CHANNELS] = '{CHANNELS{0}};

  task automatic start(input longint phases [CHANNELS]);
    string offsets;
    int    offset_ps [CHANNELS];
    phase_fs = phases;
    if ($value$plusargs("wclk_offset_ps=%s", offsets)) begin
      if ($sscanf(offsets, "%d,%d,%d,%d", offset_ps[0], offset_ps[1], offset_ps[2],
                  offset_ps[3]) != CHANNELS)
        $fatal(1, "clock_source: +wclk_offset_ps=%s is not %0d offsets", offsets, CHANNELS);
      for (int n = 0; n < CHANNELS; n++) begin
        if (offset_ps[n] < 0)
          $fatal(1, "clock_source: negative word clock offset %0d ps", offset_ps[n]);
        offset_fs[n] = 1000 * longint'(offset_ps[n]);
      end
    end
    running  = 1'b1;
  endtask

  // capture mode: every functional clock stands high
  task automatic hold_high();
    core_clk = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      rx_wclk[n] = 1'b1;
  endtask

  // delay a word clock against core_clk
  task automatic slip(input int channel, input longint delay_fs);
    slip_fs[channel] += delay_fs;
  endtask

  initial begin
    core_clk = 1'b0;
    wait (running);
    forever
      for (int k = 0; k < 18; k++) begin
        #(core_half_fs[k]);
        core_clk = ~core_clk;
      end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : word_clock
    initial begin
      longint stretch_fs;
      rx_wclk[n] = 1'b0;
      wait (running);
      #(phase_fs[n]);
      slip_fs[n] += offset_fs[n];
      // A slip is taken before the low phase starts, so one asked for during
      // a low phase is not lost. Each low phase grows by 250 ps at most.
      forever begin
        rx_wclk[n] = 1'b1;
        #(frame_fs / 16);
        rx_wclk[n] = 1'b0;
        stretch_fs  = (slip_fs[n] > frame_fs / 32) ? frame_fs / 32 : slip_fs[n];
        slip_fs[n] -= stretch_fs;
        #(frame_fs / 16 + stretch_fs);
      end
    end
  end

endmodule
