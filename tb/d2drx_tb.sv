// ============================================================================
// d2drx_tb.sv : self-checking top-level testbench of d2drx
// ============================================================================

`timescale 1ns/1fs

module d2drx_tb;

  import d2drx_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // Ordinary runs keep lane delays within a quarter word and start the four
  // word clocks in phase. Coincident edges also halve the simulation time.
  localparam int DEFAULT_DELAY = 4;
  localparam int PHASE_SPREAD  = 0;

  localparam int     POLL_CYCLES     = 200;
  localparam int     SWEEP_PHASES    = 4;
  localparam int     BEYOND_PHASES   = 16;
  localparam int     SCAN_SETTLE     = 4;
  localparam int     SCAN_DWELL      = 1;
  localparam int     FAST_SETTLE     = 256;
  localparam int     SCAN_LOOP       = 512;
  localparam int     WINDOW_CYCLES   = 9000;
  localparam int     CAPTURE_SETTLE  = 64;
  localparam int     CAPTURE_CYCLES  = 8000;
  localparam longint WATCHDOG_NS     = 120_000;
  localparam longint SCAN_WATCHDOG_NS = 500_000;

  // A channel reset reaches the flit flags through its core reset_sync and a
  // sync2, so they fall at the third core edge, or the fourth when the first
  // stage resolves late.
  localparam int      CHANNEL_DROP_EDGE = 3;
  localparam int      CHANNEL_DROP_LATE = 4;
  localparam realtime POST_EDGE         = 1ps;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk;
  logic rx_wclk [CHANNELS];

  clock_source clocks (
    .core_clk (core_clk),
    .rx_wclk  (rx_wclk)
  );

  // scan_clk runs only in the capture-mode run
  logic scan_clk      = 1'b0;
  logic test_mode     = 1'b0;
  bit   scan_clk_on   = 1'b0;

  initial begin
    wait (scan_clk_on);
    forever #5ns scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic               core_rst_n = 1'b0;
  logic [3:0]         rx_wrst_n  = 4'h0;
  logic [287:0]       afe_data     [CHANNELS];
  logic [287:0]       afe_edge     [CHANNELS];
  logic [287:0]       afe_mon      [CHANNELS];
  logic [125:0]       afe_pi_code  [CHANNELS];
  logic [4:0]         afe_mon_phase[CHANNELS];
  logic [3:0]         afe_mon_volt [CHANNELS];

  logic [1023:0]      fa_data;
  logic               fa_valid;
  logic               fa_link_up;
  logic               fa_retrain = 1'b0;

  logic [31:0]        mgmt_req_data;
  logic               mgmt_req_valid;
  logic               mgmt_req_last;
  logic               mgmt_req_ready;
  logic [31:0]        mgmt_rsp_data;
  logic               mgmt_rsp_valid;
  logic               mgmt_rsp_last;
  logic               mgmt_rsp_ready;

  logic [35:0]        scan_out;

  d2drx dut (
    .rx_wclk0       (rx_wclk[0]),
    .rx_wrst0_n     (rx_wrst_n[0]),
    .afe0_data      (afe_data[0]),
    .afe0_edge      (afe_edge[0]),
    .afe0_mon       (afe_mon[0]),
    .afe0_pi_code   (afe_pi_code[0]),
    .afe0_mon_phase (afe_mon_phase[0]),
    .afe0_mon_volt  (afe_mon_volt[0]),
    .rx_wclk1       (rx_wclk[1]),
    .rx_wrst1_n     (rx_wrst_n[1]),
    .afe1_data      (afe_data[1]),
    .afe1_edge      (afe_edge[1]),
    .afe1_mon       (afe_mon[1]),
    .afe1_pi_code   (afe_pi_code[1]),
    .afe1_mon_phase (afe_mon_phase[1]),
    .afe1_mon_volt  (afe_mon_volt[1]),
    .rx_wclk2       (rx_wclk[2]),
    .rx_wrst2_n     (rx_wrst_n[2]),
    .afe2_data      (afe_data[2]),
    .afe2_edge      (afe_edge[2]),
    .afe2_mon       (afe_mon[2]),
    .afe2_pi_code   (afe_pi_code[2]),
    .afe2_mon_phase (afe_mon_phase[2]),
    .afe2_mon_volt  (afe_mon_volt[2]),
    .rx_wclk3       (rx_wclk[3]),
    .rx_wrst3_n     (rx_wrst_n[3]),
    .afe3_data      (afe_data[3]),
    .afe3_edge      (afe_edge[3]),
    .afe3_mon       (afe_mon[3]),
    .afe3_pi_code   (afe_pi_code[3]),
    .afe3_mon_phase (afe_mon_phase[3]),
    .afe3_mon_volt  (afe_mon_volt[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fa_data        (fa_data),
    .fa_valid       (fa_valid),
    .fa_link_up     (fa_link_up),
    .fa_retrain     (fa_retrain),
    .mgmt_req_data  (mgmt_req_data),
    .mgmt_req_valid (mgmt_req_valid),
    .mgmt_req_last  (mgmt_req_last),
    .mgmt_req_ready (mgmt_req_ready),
    .mgmt_rsp_data  (mgmt_rsp_data),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_last  (mgmt_rsp_last),
    .mgmt_rsp_ready (mgmt_rsp_ready),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (36'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Link partner and front end
  // ==========================================================================
  logic [17:0]  partner_retire [CHANNELS];
  logic         eot_armed      = 1'b0;
  longint       eot_index      = 0;
  int unsigned  flit_base      = 0;
  int unsigned  next_flit_base = 32'h0000_1000;

  initial
    for (int c = 0; c < CHANNELS; c++)
      partner_retire[c] = '0;

  for (genvar n = 0; n < CHANNELS; n++) begin : link
    link_model #(.CHANNEL(n)) u_model (
      .wclk           (rx_wclk[n]),
      .partner_retire (partner_retire[n]),
      .eot_armed      (eot_armed),
      .eot_index      (eot_index),
      .flit_base      (flit_base),
      .afe_data       (afe_data[n]),
      .afe_edge       (afe_edge[n]),
      .afe_mon        (afe_mon[n]),
      .afe_pi_code    (afe_pi_code[n]),
      .afe_mon_phase  (afe_mon_phase[n]),
      .afe_mon_volt   (afe_mon_volt[n])
    );
  end

  task automatic set_wire(input int channel, input int wire_number, input int delay, input int skew,
                          input int width, input int height, input int wire_fault);
    case (channel)
      0:       link[0].u_model.set_wire(wire_number, delay, skew, width, height, wire_fault);
      1:       link[1].u_model.set_wire(wire_number, delay, skew, width, height, wire_fault);
      2:       link[2].u_model.set_wire(wire_number, delay, skew, width, height, wire_fault);
      default: link[3].u_model.set_wire(wire_number, delay, skew, width, height, wire_fault);
    endcase
  endtask

  task automatic set_eye(input int channel, input int wire_number, input int phase, input int width,
                         input int row, input int rows, input int notch);
    case (channel)
      0:       link[0].u_model.set_eye(wire_number, phase, width, row, rows, notch);
      1:       link[1].u_model.set_eye(wire_number, phase, width, row, rows, notch);
      2:       link[2].u_model.set_eye(wire_number, phase, width, row, rows, notch);
      default: link[3].u_model.set_eye(wire_number, phase, width, row, rows, notch);
    endcase
  endtask

  function automatic longint newest_word();
    longint newest;
    newest = link[0].u_model.word_count;
    if (link[1].u_model.word_count > newest)
      newest = link[1].u_model.word_count;
    if (link[2].u_model.word_count > newest)
      newest = link[2].u_model.word_count;
    if (link[3].u_model.word_count > newest)
      newest = link[3].u_model.word_count;
    return newest;
  endfunction

  // EOT a few words ahead of every lane, then a fresh block of flit numbers
  function automatic void schedule_eot();
    eot_index      = newest_word() + 4;
    flit_base      = next_flit_base;
    next_flit_base = next_flit_base + 32'h0100_0000;
    eot_armed      = 1'b1;
  endfunction

  // ==========================================================================
  // Management host
  // ==========================================================================
  mgmt_host host (
    .core_clk   (core_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .req_data   (mgmt_req_data),
    .req_valid  (mgmt_req_valid),
    .req_last   (mgmt_req_last),
    .req_ready  (mgmt_req_ready),
    .rsp_data   (mgmt_rsp_data),
    .rsp_valid  (mgmt_rsp_valid),
    .rsp_last   (mgmt_rsp_last),
    .rsp_ready  (mgmt_rsp_ready)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  longint       core_cycles   = 0;
  longint       valid_beats   = 0;
  longint       link_ups      = 0;
  int unsigned  expected_flit = 0;
  bit           expect_first  = 1'b0;
  bit           allow_valid   = 1'b1;
  bit           first_seen    = 1'b0;
  int           valid_run     = 0;
  int           gaps          = 0;
  logic         link_up_last  = 1'b0;
  longint       reset_release = 0;
  int           reset_edges   = 0;

  always @(posedge core_clk or posedge scan_clk) begin
    logic [1023:0] beat;

    core_cycles++;
    if (!core_rst_n) begin
      reset_release = core_cycles;
      reset_edges++;
    end

    // R7 valid only with link up
    if (reset_edges >= 2 && fa_valid && !fa_link_up)
      report_error("fa_valid high with fa_link_up low");

    // R8 no request taken in reset
    if (!core_rst_n && mgmt_req_valid && mgmt_req_ready)
      report_error("mgmt_req_ready and mgmt_req_valid both high in core reset");

    // known control outputs after reset
    if (core_rst_n && core_cycles > reset_release + 4
        && $isunknown({fa_valid, fa_link_up, mgmt_req_ready, mgmt_rsp_valid, mgmt_rsp_last}))
      report_error("unknown value on a control output");

    if (reset_edges >= 2 && fa_link_up && !link_up_last) begin
      link_ups++;
      expect_first = 1'b1;
      first_seen   = 1'b0;
      valid_run    = 0;
      gaps         = 0;
    end
    link_up_last = fa_link_up;

    // flits in order
    if (reset_edges >= 2 && fa_valid) begin
      if (!allow_valid)
        report_error("fa_valid high in a run where the link must stay down");
      if (expect_first) begin
        expected_flit = flit_base;
        expect_first  = 1'b0;
      end
      beat = flit_beat(expected_flit);
      if (fa_data !== beat) begin
        for (int c = 0; c < CHANNELS; c++)
          for (int l = 0; l < LANES; l++)
            if (fa_data[256*c + 16*l +: 16] !== beat[256*c + 16*l +: 16])
              report_error($sformatf("flit %0d channel %0d lane %0d: %04h, expected %04h",
                                     expected_flit - flit_base, c, l,
                                     fa_data[256*c + 16*l +: 16], beat[256*c + 16*l +: 16]));
      end
      expected_flit++;
      valid_beats++;
    end

    // cadence of 8 valid cycles in 9
    if (reset_edges >= 2 && fa_link_up) begin
      if (fa_valid) begin
        first_seen = 1'b1;
        valid_run++;
        if (valid_run > 8)
          report_error("fa_valid high on more than 8 cycles in a row");
      end else if (first_seen) begin
        if (gaps > 0 && valid_run != 8)
          report_error($sformatf("cadence: %0d valid cycles between gaps", valid_run));
        gaps++;
        valid_run = 0;
      end
    end
  end

  // ==========================================================================
  // Flag timing
  // ==========================================================================
  // fa_valid and fa_link_up are registered, so they change only at a clock
  // edge. Only core_rst_n clears them at once.
  realtime edge_time = 0.0;

  always @(posedge core_clk or posedge scan_clk)
    edge_time = $realtime;

  always @(fa_valid or fa_link_up)
    if (reset_edges >= 2 && core_rst_n === 1'b1 && $realtime != edge_time)
      report_error($sformatf("fa_valid %b fa_link_up %b changed between clock edges", fa_valid,
                             fa_link_up));

  task automatic wait_beats(input int beats, input int limit_cycles = 40000);
    longint target;
    longint deadline;
    if (!link_ok)
      return;
    target   = valid_beats + beats;
    deadline = core_cycles + limit_cycles;
    while (valid_beats < target && core_cycles < deadline)
      @(posedge core_clk);
    if (valid_beats < target)
      report_error($sformatf("%0d of %0d flits delivered", beats - (target - valid_beats), beats));
  endtask

  // core_clk cycles, or scan_clk cycles in capture mode
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk or posedge scan_clk);
  endtask

  // a random point within the next core period
  task automatic random_phase();
    @(posedge core_clk or posedge scan_clk);
    #(random_range(1000, 880000) * 1fs);
  endtask

  // ==========================================================================
  // Link setup and training
  // ==========================================================================
  logic [17:0] map_seen [CHANNELS];
  int          map_rounds;
  logic [31:0] status_seen     = '0;
  bit          link_ok         = 1'b1;
  logic [3:0]  error_bits_seen = '0;
  logic [3:0]  exhausted_seen  = '0;

  // RETIRE and LOCK after every training of the run
  logic [17:0] expect_retire [CHANNELS] = '{CHANNELS{18'h0}};
  logic [31:0] expect_lock   [CHANNELS] = '{CHANNELS{32'h0000_FFFF}};

  // every wire delayed up to max_delay bits, with fine skew and an open eye
  task automatic default_wires(input int max_delay = DEFAULT_DELAY);
    void'($value$plusargs("delay=%d", max_delay));
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < WIRES; w++)
        set_wire(c, w, random_range(0, max_delay), random_range(-24, 24), 16, 4, FAULT_NONE);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    rx_wrst_n  = 4'h0;
    wait_cycles(6);
    check_reset_ports(4'hF, 1'b1, "power-on reset");
    random_phase();
    rx_wrst_n = 4'hF;
    wait_cycles(4);
    random_phase();
    core_rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic configure(input bit skip_scan, input int loop_settle);
    int target;
    if ($value$plusargs("target=%d", target))
      host.write1(REG_TARGET, 32'(target));
    host.write1(REG_CONFIG, {24'h0, 4'hF, 3'b000, skip_scan});
    host.write1(REG_SCAN_TIMING, {8'h00, 16'(SCAN_DWELL), 8'(SCAN_SETTLE)});
    host.write1(REG_LOOP, {8'h00, 16'(loop_settle), 4'd8, 4'd4});
  endtask

  task automatic start_training();
    eot_armed = 1'b0;
    host.write1(REG_CTRL, CTRL_TRAIN);
  endtask

  // Follows STATUS to LINK_UP, FAILED or the limit, answers MAP_WAIT with the
  // masks and sends EOT once DESKEWED is seen. Returns the last state, or -1.
  // LINK_UP counts only after this call sent EOT, because STATUS can still
  // show the old link for a few cycles after a reset or fa_retrain. A
  // stop_state returns as soon as STATUS shows it.
  task automatic train(input bit follow_map, input int eot_delay_cycles, input int limit_cycles,
                       output int final_state, input int stop_state = -1,
                       input int poll_cycles = POLL_CYCLES);
    longint      deadline;
    bit          eot_sent;
    logic [31:0] status;
    logic [3:0]  response;
    logic [31:0] masks [$];
    logic [31:0] last_status;
    int          state;

    deadline    = core_cycles + limit_cycles;
    last_status = '1;
    eot_sent    = 1'b0;
    final_state = -1;
    eot_armed   = 1'b0;
    map_rounds  = 0;

    while (core_cycles < deadline) begin
      host.read1(REG_STATUS, status);
      state = int'(status[3:0]);
      error_bits_seen |= status[15:12];
      exhausted_seen  |= status[11:8];
      if (verbose && status != last_status)
        $display("%0d: STATUS %08h", core_cycles, status);
      last_status = status;
      status_seen = status;

      if (state == stop_state) begin
        final_state = state;
        return;
      end

      if (state == ST_MAP_WAIT) begin
        host.read(REG_RETIRE, 4, response, masks);
        if (response != RSP_DONE || masks.size() != 4) begin
          report_error($sformatf("RETIRE read in MAP_WAIT answered with STATUS %0d", response));
        end else begin
          for (int c = 0; c < CHANNELS; c++) begin
            map_seen[c] = masks[c][17:0];
            if (follow_map)
              partner_retire[c] = masks[c][17:0];
          end
        end
        map_rounds++;
        host.write1(REG_CTRL, CTRL_MAP_ACK);
      end else if (eot_sent && state < ST_EOT_WAIT) begin
        eot_armed = 1'b0;
        eot_sent  = 1'b0;
      end else if (state == ST_EOT_WAIT && status[5] && !eot_sent) begin
        wait_cycles(eot_delay_cycles);
        schedule_eot();
        eot_sent = 1'b1;
      end else if ((state == ST_LINK_UP && eot_sent) || state == ST_FAILED) begin
        final_state = state;
        check_training_result(state);
        return;
      end

      wait_cycles(poll_cycles);
    end
  endtask

  task automatic check_training_result(input int state);
    logic [3:0]  response;
    logic [31:0] masks [$];
    logic [31:0] locks [$];

    host.read(REG_RETIRE, 4, response, masks);
    host.read(REG_LOCK, 4, response, locks);
    if (masks.size() != 4 || locks.size() != 4) begin
      report_error("RETIRE or LOCK read after training");
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (verbose)
        $display("RETIRE[%0d] %05h LOCK[%0d] %08h", c, masks[c], c, locks[c]);
      if (masks[c] !== {14'h0, expect_retire[c]})
        report_error($sformatf("RETIRE[%0d] %08h after training to state %0d, expected %05h", c,
                               masks[c], state, expect_retire[c]));
      if (locks[c] !== expect_lock[c])
        report_error($sformatf("LOCK[%0d] %08h after training to state %0d, expected %08h", c,
                               locks[c], state, expect_lock[c]));
    end
  endtask

  task automatic expect_link_up(input string step, input int limit_cycles = 60000);
    int state;
    train(1'b1, 0, limit_cycles, state);
    link_ok = (state == ST_LINK_UP);
    if (!link_ok)
      report_error($sformatf("%s: training ended with STATUS %08h, expected LINK_UP", step,
                             status_seen));
  endtask

  task automatic bring_up(input bit skip_scan, input int loop_settle);
    power_on();
    configure(skip_scan, loop_settle);
    start_training();
    expect_link_up("bring-up", skip_scan ? 60000 : 400000);
  endtask

  // core_rst_n clears both flit flags and the request ready without an edge
  task automatic expect_core_drop(input string step);
    #(POST_EDGE);
    if (fa_valid !== 1'b0 || fa_link_up !== 1'b0 || mgmt_req_ready !== 1'b0)
      report_error($sformatf("%s: fa_valid %b fa_link_up %b mgmt_req_ready %b at the assertion",
                             step, fa_valid, fa_link_up, mgmt_req_ready));
  endtask

  // ==========================================================================
  // Front-end outputs in reset
  // ==========================================================================
  // The checks below loop to bounds held in variables. Verilator unrolls a
  // loop with constant bounds and inlines every call, which made the grid walk
  // of the eye model several gigabytes of C++.
  int channel_count = CHANNELS;
  int wire_count    = WIRES;
  int phase_count   = PHASES;
  int volt_count    = VOLTAGES;

  // MON is left out where a scan may have moved it before a word-clock reset,
  // which keeps the register's value.
  task automatic check_reset_ports(input logic [3:0] channels, input bit check_mon, input string step);
    for (int c = 0; c < channel_count; c++) begin
      if (!channels[c])
        continue;
      if (check_mon && (afe_mon_phase[c] !== 5'd16 || afe_mon_volt[c] !== 4'd8))
        report_error($sformatf("%s: afe%0d_mon_phase %0d afe%0d_mon_volt %0d, expected 16 and 8",
                               step, c, afe_mon_phase[c], c, afe_mon_volt[c]));
      for (int w = 0; w < wire_count; w++)
        if (afe_pi_code[c][7*w +: 7] !== 7'd64)
          report_error($sformatf("%s: afe%0d_pi_code wire %0d is %0d, expected 64", step, c, w,
                                 afe_pi_code[c][7*w +: 7]));
    end
  endtask

  // ==========================================================================
  // Eye results
  // ==========================================================================
  function automatic int eye_center(input logic [31:0] eye); return int'(eye[4:0]);   endfunction
  function automatic int eye_width (input logic [31:0] eye); return int'(eye[10:5]);  endfunction
  function automatic int eye_row   (input logic [31:0] eye); return int'(eye[14:11]); endfunction

  task automatic read_eyes(input int channel, output logic [31:0] eyes [$]);
    logic [3:0] status;
    host.read(REG_EYE + 16'(32 * channel), WIRES, status, eyes);
    if (status != RSP_DONE || eyes.size() != WIRES)
      report_error($sformatf("EYE read of channel %0d answered with STATUS %0d", channel, status));
  endtask

  function automatic bit monitor_clean(input int channel, input int wire_number, input int phase,
                                       input int volt);
    case (channel)
      0:       return link[0].u_model.monitor_clean(wire_number, phase, volt);
      1:       return link[1].u_model.monitor_clean(wire_number, phase, volt);
      2:       return link[2].u_model.monitor_clean(wire_number, phase, volt);
      default: return link[3].u_model.monitor_clean(wire_number, phase, volt);
    endcase
  endfunction

  // longest zero run of the model's grid, the first found on a tie
  function automatic logic [31:0] expected_eye(input int channel, input int wire_number);
    int          run;
    int          width;
    int          first;
    int          row;
    logic [31:0] eye;

    width = 0;
    first = 0;
    row   = 0;
    for (int v = 0; v < volt_count; v++) begin
      run = 0;
      for (int p = 0; p < phase_count; p++) begin
        run = monitor_clean(channel, wire_number, p, v) ? run + 1 : 0;
        if (run > width) begin
          width = run;
          first = p - run + 1;
          row   = v;
        end
      end
    end

    eye        = 32'h8000_0000;
    eye[10:5]  = 6'(width);
    if (width > 0) begin
      eye[4:0]   = 5'((2 * first + width - 1) / 2);
      eye[14:11] = 4'(row);
      eye[15]    = (first == 0);
      eye[16]    = (first + width == PHASES);
    end
    return eye;
  endfunction

  // failed wires by the default MARGIN of 8
  function automatic logic [17:0] failed_wires(input int channel);
    logic [17:0] failed;
    int          width;
    failed = '0;
    for (int w = 0; w < wire_count; w++) begin
      width     = eye_width(expected_eye(channel, w));
      failed[w] = (width < 8 || width == PHASES);
    end
    return failed;
  endfunction

  task automatic check_eyes(input string step);
    logic [31:0] eyes [$];
    logic [31:0] expected;
    for (int c = 0; c < channel_count; c++) begin
      read_eyes(c, eyes);
      for (int w = 0; w < WIRES && w < eyes.size(); w++) begin
        expected = expected_eye(c, w);
        if (eyes[w] !== expected)
          report_error($sformatf("%s: EYE[%0d][%0d] %08h, expected %08h", step, c, w, eyes[w],
                                 expected));
      end
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    longint beats_start;
    longint beats_end;
    real    time_start;
    real    time_end;
    real    gbps;

    default_wires();
    bring_up(1'b1, FAST_SETTLE);
    wait_beats(64);

    // measured window
    @(posedge core_clk);
    time_start  = $realtime;
    beats_start = valid_beats;
    wait_cycles(WINDOW_CYCLES);
    time_end  = $realtime;
    beats_end = valid_beats;

    gbps = real'(beats_end - beats_start) * 1024.0 / (time_end - time_start);
    $display("FIGURE stream_gbps %.3f", gbps);
    $display("FIGURE stream_start_ns %.3f", time_start);
    $display("FIGURE stream_end_ns %.3f", time_end);
    if (beats_end - beats_start != WINDOW_CYCLES / 9 * 8)
      report_error($sformatf("%0d valid beats in %0d cycles", beats_end - beats_start,
                             WINDOW_CYCLES));
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  // +reset=0 to 3 asserts rx_wrstN_n alone and +reset=4 core_rst_n alone.
  // Without it the five resets follow each other. Two core resets inside the
  // host's drive delay close the run.
  task automatic run_resets();
    int which;

    default_wires();
    bring_up(1'b1, FAST_SETTLE);
    if ($value$plusargs("reset=%d", which)) begin
      reset_alone(which);
    end else begin
      for (int r = 0; r <= CORE_RESET; r++)
        reset_alone(r);
    end
    reset_in_drive(1'b0);
    reset_in_drive(1'b1);
  endtask

  task automatic run_chan_reset_edge();
    default_wires();
    bring_up(1'b1, FAST_SETTLE);
    for (int n = 0; n < CHANNELS; n++)
      reset_alone(n);
  endtask

  // ==========================================================================
  // Run: stuck and dead wires
  // ==========================================================================
  task automatic run_stuck();
    logic [17:0] expected [CHANNELS];
    logic [17:0] failed;
    int          width;
    int          phase;

    // Eyes of 12 to 20 phases at varied places and rows, so that both
    // histogram memories and both bins of a word decide some results. Wire 0
    // touches phase 0, wire 17 phase 31, and wire 9 has two runs of 10.
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < WIRES; w++) begin
        width = 12 + 2 * ((c * 7 + w) % 5);
        phase = 16 - width / 2 + (c * 5 + w * 3) % 7 - 3;
        if (w == 0)
          phase = 0;
        if (w == 17)
          phase = PHASES - width;
        set_wire(c, w, random_range(0, DEFAULT_DELAY), random_range(-16, 16), width, 4, FAULT_NONE);
        set_eye(c, w, phase, width, (w * 5 + c * 3) % 12, 1 + (w + 2 * c) % 4, -1);
      end
      set_eye(c, 9, 5, 21, 3 + c, 2, 15);
    end
    set_wire(1, 5, 3, 0, 16, 4, FAULT_LOW);
    set_wire(1, 16, 7, 0, 16, 4, FAULT_HIGH);
    set_wire(2, 11, 5, 0, 16, 4, FAULT_NOISE);
    expected = '{18'h0, 18'h1_0020, 18'h0_0800, 18'h0};
    for (int c = 0; c < channel_count; c++) begin
      expect_retire[c] = expected[c];
      failed           = failed_wires(c);
      if (failed !== expected[c])
        report_error($sformatf("model eyes of channel %0d fail wires %05h", c, failed));
    end

    bring_up(1'b0, SCAN_LOOP);
    for (int c = 0; c < CHANNELS; c++)
      if (map_seen[c] !== expected[c])
        report_error($sformatf("RETIRE[%0d] %05h in MAP_WAIT, expected %05h", c, map_seen[c],
                               expected[c]));
    wait_beats(2000);
    check_eyes("stuck");
  endtask

  // ==========================================================================
  // Run: closed eyes
  // ==========================================================================
  task automatic run_closed();
    logic [31:0] status;
    int          state;

    // no ALIGN runs, so LOCK keeps its reset value
    allow_valid = 1'b0;
    expect_lock = '{CHANNELS{32'h0}};
    default_wires();
    set_wire(3, 2, 4, 0, 0, 4, FAULT_NONE);
    set_wire(3, 7, 9, 0, 0, 4, FAULT_NONE);
    set_wire(3, 12, 1, 0, 0, 4, FAULT_NONE);

    power_on();
    configure(1'b0, SCAN_LOOP);
    start_training();
    train(1'b1, 0, 400000, state);
    if (state != ST_FAILED)
      report_error($sformatf("training ended in state %0d, expected FAILED", state));

    wait_cycles(200);
    host.read1(REG_STATUS, status);
    if (status[3:0] != 4'(ST_FAILED) || status[11:8] != 4'b1000 || status[4])
      report_error($sformatf("STATUS %08h, expected FAILED with EXHAUSTED of channel 3", status));
    if (fa_link_up)
      report_error("fa_link_up high after FAILED");

    check_eyes("closed");
  endtask

  // ==========================================================================
  // Run: skew at the deskew range
  // ==========================================================================
  // Lane 3 of channel 0 arrives at a word start and lane 11 whole words later.
  // The other lanes lag by up to a quarter word, so they start with lane 3 or
  // one word after it. Each training moves all four word clocks by the same
  // step against core_clk. The sweep covers 9 ns, so that it crosses both the
  // word-clock period and the 8 ns cadence against the frame marker.
  task automatic run_skew();
    int          phases;
    int          beyond_phases;
    longint      step_fs;
    longint      ups_before;
    int          state;
    int          overflows;
    int          phase_ps;
    logic [31:0] status;

    if (!$value$plusargs("phases=%d", phases))
      phases = SWEEP_PHASES;
    if (!$value$plusargs("beyond_phases=%d", beyond_phases))
      beyond_phases = BEYOND_PHASES;
    step_fs = 9 * WORD_CLOCK_FS / phases;

    default_wires();
    set_wire(0, 3, 0, 0, 16, 4, FAULT_NONE);
    set_wire(0, 11, 16 * DESKEW_WORDS, 0, 16, 4, FAULT_NONE);

    // edge of the range
    for (int round = 0; round < phases; round++) begin
      if (round == 0) begin
        bring_up(1'b1, FAST_SETTLE);
      end else begin
        start_training();
        slip_word_clocks(step_fs);
        expect_link_up($sformatf("skew of %0d words, phase %0d", DESKEW_WORDS, round));
      end
      wait_beats(300);
      host.read1(REG_STATUS, status);
      $display("skew %0d words, phase %0d ps: STATUS %08h", DESKEW_WORDS,
               int'(round * step_fs / 1000), status);
      if (status[15:12] != 4'h0)
        report_error($sformatf("ERROR bits %h at the edge of the deskew range, phase %0d",
                               status[15:12], round));
    end

    // One word beyond overflows at a few phases only, so this sweep is finer
    set_wire(0, 11, 16 * (DESKEW_WORDS + 1), 0, 16, 4, FAULT_NONE);
    step_fs   = 9 * WORD_CLOCK_FS / beyond_phases;
    overflows = 0;
    for (int round = 0; round < beyond_phases; round++) begin
      start_training();
      slip_word_clocks(step_fs);
      ups_before      = link_ups;
      error_bits_seen = '0;
      train(1'b1, 0, 30000, state);
      if (state == ST_LINK_UP)
        wait_beats(300);
      host.read1(REG_STATUS, status);
      error_bits_seen |= status[15:12];
      phase_ps = int'(round * step_fs / 1000);
      if (error_bits_seen[0] && link_ups == ups_before && !fa_link_up) begin
        overflows++;
        $display("skew %0d words, phase %0d ps: overflow, STATUS %08h", DESKEW_WORDS + 1,
                 phase_ps, status);
      end else if (state == ST_LINK_UP && error_bits_seen == 4'h0) begin
        $display("skew %0d words, phase %0d ps: link up, STATUS %08h", DESKEW_WORDS + 1,
                 phase_ps, status);
      end else begin
        report_error($sformatf("skew %0d words, phase %0d ps: state %0d, ERROR %h, %0d link-ups",
                               DESKEW_WORDS + 1, phase_ps, state, error_bits_seen,
                               link_ups - ups_before));
      end
    end
    $display("skew %0d words: %0d of %0d phases overflow", DESKEW_WORDS + 1, overflows,
             beyond_phases);
    if (overflows == 0)
      report_error($sformatf("no overflow in %0d phases with one word of skew beyond the range",
                             beyond_phases));

    set_wire(0, 11, random_range(0, DEFAULT_DELAY), 0, 16, 4, FAULT_NONE);
    deskew_straddle();
  endtask

  task automatic slip_word_clocks(input longint delay_fs);
    for (int n = 0; n < CHANNELS; n++)
      clocks.slip(n, delay_fs);
  endtask

  // ==========================================================================
  // Run: bit offsets and word skew
  // ==========================================================================
  task automatic run_offsets();
    // offsets 0 to 7 first, then 8 to 15, each set within 7 bits
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < WIRES; w++)
        set_wire(c, w, (w + c) % 8, random_range(-24, 24), 16, 4, FAULT_NONE);
    bring_up(1'b1, FAST_SETTLE);
    wait_beats(1000);

    start_training();
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < WIRES; w++)
        set_wire(c, w, 8 + (w + 3 * c) % 8, random_range(-24, 24), 16, 4, FAULT_NONE);
    expect_link_up("offsets 8 to 15");
    wait_beats(1000);
  endtask

  // ==========================================================================
  // Run: retrain in mid-traffic
  // ==========================================================================
  task automatic run_retrain();
    int drop;

    default_wires();
    bring_up(1'b1, FAST_SETTLE);

    for (int round = 0; round < 2; round++) begin
      wait_beats(random_range(300, 1500));

      // one cycle, then a few cycles held high
      @(posedge core_clk);
      #(DRIVE_DELAY);
      fa_retrain = 1'b1;
      @(posedge core_clk);
      if (round == 1)
        wait_cycles(random_range(1, 8));
      #(DRIVE_DELAY);
      fa_retrain = 1'b0;
      @(posedge core_clk);
      if (fa_link_up || fa_valid) begin
        drop = 1;
        while ((fa_link_up || fa_valid) && drop < 100) begin
          @(posedge core_clk);
          drop++;
        end
        report_error($sformatf("fa_link_up %0d cycles after fa_retrain, expected 1", drop + 1));
      end
      eot_armed = 1'b0;

      expect_link_up($sformatf("retrain %0d", round));
      wait_beats(1000);
    end

    train_reset();
  endtask

  // ==========================================================================
  // Run: management
  // ==========================================================================
  task automatic expect_response(input string step, input logic [3:0] status,
                                 input logic [31:0] values [$]);
    logic [3:0]  got;
    logic [31:0] data [$];
    host.take(got, data);
    if (got != status)
      report_error($sformatf("%s: STATUS %0d, expected %0d", step, got, status));
    else if (data.size() != values.size())
      report_error($sformatf("%s: %0d data words, expected %0d", step, data.size(), values.size()));
    else
      foreach (values[i])
        if (data[i] !== values[i])
          report_error($sformatf("%s: word %0d %08h, expected %08h", step, i, data[i], values[i]));
  endtask

  task automatic run_mgmt();
    logic [31:0] values [$];
    logic [31:0] empty [$];
    logic [31:0] packet [$];
    logic [31:0] value;
    logic [31:0] shadow [8];
    logic [15:0] address;
    logic [3:0]  status;
    logic [31:0] data [$];
    longint      deadline;
    bit          first_done;

    default_wires();
    power_on();
    host.ready_percent = 60;

    // reset values, one burst
    host.post_read(REG_ID, 1);
    host.post_read(REG_CONFIG, 1);
    host.post_read(REG_SCAN_TIMING, 4);
    host.post_read(REG_RETIRE, 8);
    host.wait_idle();
    expect_response("ID", RSP_DONE, '{BLOCK_ID});
    expect_response("CONFIG reset", RSP_DONE, '{32'h0000_00F0});
    expect_response("SCAN_TIMING to LOOP reset", RSP_DONE,
                    '{32'h0000_4018, 32'h8, 32'h1, 32'h0004_0084});
    expect_response("RETIRE and LOCK reset", RSP_DONE, '{8{32'h0}});

    // requests refused while the training after reset runs
    host.read1(REG_STATUS, value);
    if (value[3:0] == 4'(ST_IDLE) || value[3:0] >= 4'(ST_LINK_UP))
      report_error($sformatf("STATUS %08h: no training after reset", value));
    host.write1(REG_CTRL, CTRL_SCAN, RSP_BUSY);
    host.write1(REG_RETIRE + 1, 32'h0000_0004, RSP_BUSY);
    host.write1(REG_CTRL, CTRL_MAP_ACK, RSP_DONE);
    host.read1(REG_RETIRE + 1, value);
    if (value != 0)
      report_error($sformatf("RETIRE[1] %08h after a refused write", value));

    // back-to-back writes and reads of the plain registers
    shadow[REG_CONFIG[2:0]]      = 32'h0000_00F0;
    shadow[REG_SCAN_TIMING[2:0]] = 32'h0000_4018;
    shadow[REG_MARGIN[2:0]]      = 32'h0000_0008;
    shadow[REG_TARGET[2:0]]      = 32'h0000_0001;
    for (int i = 0; i < 40; i++) begin
      address = 16'(random_range(2, 6));
      if (address == REG_STATUS)
        address = REG_MARGIN;
      value = random32();
      case (address)
        REG_CONFIG:      value &= 32'h0000_00F1;
        REG_SCAN_TIMING: value &= 32'h00FF_FFFF;
        REG_MARGIN:      value &= 32'h0000_003F;
        default:         value &= 32'h0000_000F;
      endcase
      if (random32() % 2 == 0) begin
        host.post_write(address, '{value});
        shadow[address[2:0]] = value;
      end else begin
        host.post_read(address, 1);
      end
      packet.push_back({16'h0, address});
    end
    host.wait_idle();
    foreach (packet[i]) begin
      host.take(status, data);
      if (status != RSP_DONE)
        report_error($sformatf("burst request %0d answered with STATUS %0d", i, status));
    end
    host.read(REG_SCAN_TIMING, 3, status, data);
    if (data.size() != 3 || data[0] != shadow[REG_SCAN_TIMING[2:0]] || data[1] != shadow[REG_MARGIN[2:0]]
        || data[2] != shadow[REG_TARGET[2:0]])
      report_error("registers after the burst do not hold the last values written");

    // multi-word write then read back
    host.write(REG_SCAN_TIMING, '{32'h0000_2A11, 32'h0000_0011, 32'h0000_0003}, status);
    if (status != RSP_DONE)
      report_error($sformatf("three-word write answered with STATUS %0d", status));
    host.post_read(REG_SCAN_TIMING, 3);
    host.wait_idle();
    expect_response("three-word read", RSP_DONE, '{32'h0000_2A11, 32'h0000_0011, 32'h0000_0003});

    // bad OP, length and address, back to back
    host.post_raw('{{4'h0, 4'h3, 8'h00, REG_ID}}, 0);
    host.post_raw('{{4'h3, 4'h4, 8'h00, REG_ID}}, 0);
    host.post_raw('{{4'hF, 4'h5, 8'h00, REG_MARGIN}}, 0);
    host.post_raw('{{OP_READ, 4'h6, 8'h00, REG_ID}, 32'h0}, 0);
    host.post_raw('{{OP_WRITE, 4'h7, 8'h00, REG_MARGIN}, 32'h1, 32'h2}, 0);
    host.post_raw('{{OP_WRITE, 4'h8, 8'h01, REG_MARGIN}, 32'h3}, 0);
    host.post_read(16'h0008, 1);
    host.post_read(16'h0018, 1);
    host.post_read(REG_EYE + 16'd18, 1);
    host.post_read(REG_TARGET, 3);
    host.post_write(16'h0009, '{32'h0});
    host.post_read(REG_MARGIN, 2);
    host.wait_idle();
    expect_response("OP 0", RSP_BAD_OP, empty);
    expect_response("OP 3", RSP_BAD_OP, empty);
    expect_response("OP 15", RSP_BAD_OP, empty);
    expect_response("read with a data word", RSP_BAD_LENGTH, empty);
    expect_response("write too long", RSP_BAD_LENGTH, empty);
    expect_response("write too short", RSP_BAD_LENGTH, empty);
    expect_response("read of 0x0008", RSP_BAD_ADDR, empty);
    expect_response("read of 0x0018", RSP_BAD_ADDR, empty);
    expect_response("read of EYE wire 18", RSP_BAD_ADDR, empty);
    expect_response("read across 0x0008", RSP_BAD_ADDR, empty);
    host.take(status, data);
    expect_response("MARGIN and TARGET unchanged", RSP_DONE, '{32'h0000_0011, 32'h0000_0003});

    // train to LINK_UP
    host.ready_percent = 80;
    host.write1(REG_TARGET, 32'h1);
    configure(1'b1, FAST_SETTLE);
    start_training();
    expect_link_up("mgmt");
    wait_beats(200);

    // RETIRE, LOCK and EYE
    host.write1(REG_RETIRE + 2, 32'h0000_0124, RSP_BAD_VALUE);
    host.write1(REG_RETIRE + 2, 32'h0002_0001, RSP_DONE);
    host.post_read(REG_RETIRE, 4);
    host.post_read(REG_LOCK, 4);
    host.post_read(REG_EYE + 16'd32, WIRES);
    host.wait_idle();
    expect_response("RETIRE", RSP_DONE, '{32'h0, 32'h0, 32'h0002_0001, 32'h0});
    expect_response("LOCK", RSP_DONE, '{4{32'h0000_FFFF}});
    host.take(status, data);
    if (status != RSP_DONE || data.size() != WIRES)
      report_error("EYE read of channel 1");
    foreach (data[i])
      if (data[i][31])
        report_error($sformatf("EYE[1][%0d] %08h VALID with no scan since reset", i, data[i]));
    host.write1(REG_RETIRE + 2, 32'h0, RSP_DONE);

    // a management scan, a second one refused, then stopped by TRAIN
    host.write1(REG_CTRL, CTRL_SCAN, RSP_DONE);
    host.read1(REG_STATUS, value);
    if (!value[6])
      report_error($sformatf("STATUS %08h: scan not running after SCAN", value));
    host.write1(REG_CTRL, CTRL_SCAN, RSP_BUSY);
    deadline = core_cycles + 12000;
    do begin
      wait_cycles(500);
      first_done = 1'b1;
      for (int c = 0; c < channel_count; c++) begin
        host.read1(REG_EYE + 16'(32 * c), value);
        first_done &= value[31];
      end
    end while (!first_done && core_cycles < deadline);
    start_training();
    wait_cycles(400);
    host.read1(REG_STATUS, value);
    if (value[6])
      report_error($sformatf("STATUS %08h: scan still running after TRAIN", value));

    // wire 0 finished before the stop, the others keep their reset results
    for (int c = 0; c < channel_count; c++) begin
      read_eyes(c, data);
      for (int w = 0; w < wire_count && w < data.size(); w++) begin
        if (w == 0 && data[w] !== expected_eye(c, 0))
          report_error($sformatf("EYE[%0d][0] %08h after a management scan, expected %08h", c,
                                 data[w], expected_eye(c, 0)));
        if (w > 0 && data[w][31])
          report_error($sformatf("EYE[%0d][%0d] %08h VALID after a scan stopped on wire 0", c, w,
                                 data[w]));
      end
    end
    expect_link_up("after the stopped scan");
    wait_beats(200);
  endtask

  // ==========================================================================
  // Run: loop vectors
  // ==========================================================================
  // Line n holds the data and edge words launched at rising edge n and, in
  // [7:0], the code on afe_pi_code after edge n, which the AFE applies at n + 1.
  // Every wire of every channel gets the same words.
  logic [63:0] loop_vectors [4096];

  task automatic play_loop(input string file_name, input string step);
    int changed;

    $readmemh(file_name, loop_vectors);
    do begin
      host.read1(REG_STATUS, status_seen);
    end while (status_seen[3:0] != 4'(ST_SETTLE) && core_cycles < 20000);
    wait_cycles(200);

    @(negedge rx_wclk[0]);
    for (int n = 0; n < 4096; n++) begin
      link[0].u_model.loop_data[n] = loop_vectors[n][63:48];
      link[0].u_model.loop_edge[n] = loop_vectors[n][47:32];
    end
    link[1].u_model.loop_data = link[0].u_model.loop_data;
    link[1].u_model.loop_edge = link[0].u_model.loop_edge;
    link[2].u_model.loop_data = link[0].u_model.loop_data;
    link[2].u_model.loop_edge = link[0].u_model.loop_edge;
    link[3].u_model.loop_data = link[0].u_model.loop_data;
    link[3].u_model.loop_edge = link[0].u_model.loop_edge;
    link[0].u_model.loop_index  = 0;
    link[1].u_model.loop_index  = 0;
    link[2].u_model.loop_index  = 0;
    link[3].u_model.loop_index  = 0;
    link[0].u_model.loop_length = 4096;
    link[1].u_model.loop_length = 4096;
    link[2].u_model.loop_length = 4096;
    link[3].u_model.loop_length = 4096;
    wait (link[0].u_model.loop_index >= 4096 && link[1].u_model.loop_index >= 4096
          && link[2].u_model.loop_index >= 4096 && link[3].u_model.loop_index >= 4096);

    for (int n = 0; n < 4095; n++) begin
      for (int w = 0; w < wire_count; w++) begin
        check_loop_code(step, 0, w, n, link[0].u_model.loop_code[w][n + 1]);
        check_loop_code(step, 1, w, n, link[1].u_model.loop_code[w][n + 1]);
        check_loop_code(step, 2, w, n, link[2].u_model.loop_code[w][n + 1]);
        check_loop_code(step, 3, w, n, link[3].u_model.loop_code[w][n + 1]);
      end
      if (n < 4 && loop_vectors[n][7:0] != 8'd64)
        report_error($sformatf("%s: loop vectors do not start at code 64", step));
    end

    changed = 0;
    for (int n = 4; n < 4096 && changed == 0; n++)
      if (loop_vectors[n][7:0] != 8'd64)
        changed = n;
    $display("%s: first code change on line %0d, from the words of line %0d", step, changed,
             changed - 4);
    link[0].u_model.loop_length = 0;
    link[1].u_model.loop_length = 0;
    link[2].u_model.loop_length = 0;
    link[3].u_model.loop_length = 0;
  endtask

  function automatic void check_loop_code(input string step, input int channel, input int wire_number,
                                          input int line, input logic [6:0] code);
    if (code !== loop_vectors[line][6:0])
      report_error($sformatf("%s: loop line %0d channel %0d wire %0d: code %0d, expected %0d", step,
                             line, channel, wire_number, code, loop_vectors[line][6:0]));
  endfunction

  task automatic run_loop();
    // zero votes hold every integrator at its reset value until the words run
    default_wires(8);
    link[0].u_model.loop_active = 1'b1;
    link[1].u_model.loop_active = 1'b1;
    link[2].u_model.loop_active = 1'b1;
    link[3].u_model.loop_active = 1'b1;

    power_on();
    play_loop("tb/vectors/loop_vectors.hex", "Kp 4 Ki 8");

    // Full gains reach the partitions at the next SETTLE. A word-clock reset
    // of every channel returns the integrators to code 64 and starts it.
    host.write1(REG_LOOP, {8'h00, 16'd1024, 4'd15, 4'd15});
    wait_cycles(2);
    #(DRIVE_DELAY);
    rx_wrst_n = 4'h0;
    wait_cycles(6);
    check_reset_ports(4'hF, 1'b0, "rx_wrst_n before full gains");
    #(DRIVE_DELAY);
    rx_wrst_n = 4'hF;
    wait_cycles(20);
    play_loop("tb/vectors/loop_vectors_full_gain.hex", "Kp 15 Ki 15");
  endtask

  // ==========================================================================
  // Run: partner ignores the repair map
  // ==========================================================================
  task automatic run_partner_map();
    int          state;
    logic [31:0] status;

    // The first ALIGN retires wire 4. The partner keeps its old map, so in the
    // second ALIGN lanes 4 to 15 find the wrong patterns and time out, and the
    // mask, which would exceed two wires, keeps wire 4 alone.
    allow_valid      = 1'b0;
    expect_retire[1] = 18'h0_0010;
    expect_lock[1]   = 32'hFFF0_000F;
    default_wires();
    set_wire(1, 4, 0, 0, 16, 4, FAULT_LOW);

    power_on();
    configure(1'b1, FAST_SETTLE);
    start_training();
    train(1'b0, 0, 60000, state);
    if (state == ST_LINK_UP)
      report_error("LINK_UP with a partner that ignores the repair map");
    if (map_rounds == 0)
      report_error("no MAP_WAIT after a stuck wire");
    host.read1(REG_STATUS, status);
    if (state == ST_FAILED && status[11:8] != 4'b0010)
      report_error($sformatf("STATUS %08h: EXHAUSTED not set for channel 1 alone", status));
    if (fa_link_up)
      report_error("fa_link_up high with a partner that ignores the repair map");
  endtask

  // ==========================================================================
  // Run: training words after DESKEWED
  // ==========================================================================
  task automatic run_eot();
    int state;

    default_wires();
    power_on();
    configure(1'b1, FAST_SETTLE);
    start_training();
    train(1'b1, 3 * FRAME_WORDS, 60000, state);
    if (state != ST_LINK_UP)
      report_error($sformatf("training ended in state %0d, expected LINK_UP", state));
    wait_beats(2000);
  endtask

  // ==========================================================================
  // Run: capture mode on scan_clk
  // ==========================================================================
  // Every domain runs from scan_clk and the front-end words stay zero, so
  // the loops hold code 64 and every aligner times out. The 64 timed-out
  // lanes would exceed the spares, so training fails in its first ALIGN.
  task automatic run_scan_clock();
    logic [31:0] value;
    int          state;

    allow_valid = 1'b0;
    expect_lock = '{CHANNELS{32'hFFFF_0000}};
    link[0].u_model.loop_active = 1'b1;
    link[1].u_model.loop_active = 1'b1;
    link[2].u_model.loop_active = 1'b1;
    link[3].u_model.loop_active = 1'b1;

    // The functional clocks are held high, so that a clock mux that still
    // passes its functional input stops scan_clk instead of letting it through.
    test_mode = 1'b1;
    clocks.hold_high();
    scan_clk_on = 1'b1;

    power_on();
    host.read1(REG_ID, value);
    if (value !== BLOCK_ID)
      report_error($sformatf("ID %08h in capture mode", value));
    configure(1'b1, CAPTURE_SETTLE);
    host.read1(REG_LOOP, value);
    if (value !== {8'h00, 16'(CAPTURE_SETTLE), 4'd8, 4'd4})
      report_error($sformatf("LOOP %08h in capture mode", value));

    start_training();
    train(1'b1, 0, CAPTURE_CYCLES, state);
    if (state != ST_FAILED)
      report_error($sformatf("capture mode: training ended in state %0d, expected FAILED", state));
    host.read1(REG_STATUS, value);
    if (value[3:0] != 4'(ST_FAILED) || value[11:8] != 4'hF || value[15:12] != 4'h0 || value[4])
      report_error($sformatf("capture mode: STATUS %08h, expected FAILED with EXHAUSTED 4'hF", value));
    if (fa_link_up !== 1'b0 || fa_valid !== 1'b0)
      report_error("capture mode: fa_link_up or fa_valid not low");
    check_reset_ports(4'hF, 1'b1, "capture mode after training");
  endtask

  // ==========================================================================
  // Lanes a frame apart in DESKEW
  // ==========================================================================
  // The DESKEW write leaves a few tens of cycles after the last lane locks,
  // just after a marker, so it never reaches two channels on either side of
  // the next one. The same split start is made by a burst error on the late
  // channels once DESKEW is written. Their aligners lose lock, miss the marker
  // and start a frame or more after the early channels.
  localparam int     STRADDLE_BURST = 2;
  localparam longint STRADDLE_PHASE_FS [CHANNELS] = '{0, 900_000, 300_000, 600_000};

  task automatic burst(input int channel, input int words);
    case (channel)
      0:       link[0].u_model.burst_words = words;
      1:       link[1].u_model.burst_words = words;
      2:       link[2].u_model.burst_words = words;
      default: link[3].u_model.burst_words = words;
    endcase
  endtask

  function automatic longint word_count_of(input int channel);
    case (channel)
      0:       return link[0].u_model.word_count;
      1:       return link[1].u_model.word_count;
      2:       return link[2].u_model.word_count;
      default: return link[3].u_model.word_count;
    endcase
  endfunction

  task automatic run_deskew_straddle();
    default_wires();
    bring_up(1'b1, FAST_SETTLE);
    wait_beats(300);
    deskew_straddle();
  endtask

  task automatic deskew_straddle();
    logic [31:0] status;
    logic [3:0]  late;
    int          state;

    // word clocks out of phase, channel 1 last
    start_training();
    for (int n = 0; n < CHANNELS; n++)
      clocks.slip(n, STRADDLE_PHASE_FS[n]);
    expect_link_up("deskew_straddle: word clocks out of phase");
    wait_beats(300);

    // channel 1 late, then channels 0, 2 and 3 late
    for (int round = 0; round < 2; round++) begin
      late = (round == 0) ? 4'b0010 : 4'b1101;
      start_training();
      train(1'b1, 0, 30000, state, ST_DESKEW, 10);
      if (state != ST_DESKEW)
        report_error($sformatf("deskew_straddle %0d: training ended in state %0d before DESKEW",
                               round, state));
      $display("deskew_straddle %0d: DESKEW seen at frame word %0d of channel 0", round,
               word_count_of(0) % FRAME_WORDS);
      for (int c = 0; c < CHANNELS; c++)
        if (late[c])
          burst(c, STRADDLE_BURST);

      expect_link_up($sformatf("deskew_straddle %0d", round));
      host.read1(REG_STATUS, status);
      $display("deskew_straddle %0d: STATUS %08h, %0d deskew retries", round, status,
               status[19:18]);
      if (status[15:12] != 4'h0)
        report_error($sformatf("deskew_straddle %0d: STATUS %08h, ERROR set", round, status));
      wait_beats(1000);
    end
  endtask

  // ==========================================================================
  // Each reset alone
  // ==========================================================================
  // A channel reset falls a small offset before a core edge, and both flit
  // flags are sampled after each of the next six edges. Zero-delay simulation
  // shows the edge at which each flag falls and that neither changes between
  // edges, but not a metastable synchronizer. Every port that takes transfers
  // is used in the first core cycle after the release.
  localparam int     CORE_RESET = CHANNELS;
  localparam longint EDGE_OFFSET_FS [CHANNELS] = '{1, 2_000, 20_000, 150_000};

  task automatic reset_alone(input int which);
    string       name;
    bit          core;
    logic [31:0] margin;
    logic [31:0] values [$];
    logic [31:0] value;
    logic [3:0]  response;
    logic [31:0] data [$];
    logic [3:0]  moving;

    core   = (which == CORE_RESET);
    name   = core ? "core_rst_n" : $sformatf("rx_wrst%0d_n", which);
    margin = 32'(random_range(9, 40));
    host.write1(REG_MARGIN, margin);
    wait_beats(random_range(200, 600));

    // channels whose loops have left code 64
    for (int c = 0; c < channel_count; c++) begin
      moving[c] = 1'b0;
      for (int w = 0; w < wire_count; w++)
        moving[c] |= (afe_pi_code[c][7*w +: 7] !== 7'd64);
    end

    // assertion in mid-traffic, core_rst_n inside a write packet
    if (core) begin
      values = '{32'h0000_3008, 32'h0000_0009, 32'h0000_0002};
      host.post_write(REG_SCAN_TIMING, values);
      while (mgmt_req_valid !== 1'b1 || mgmt_req_ready !== 1'b1)
        @(posedge core_clk);
      #(random_range(1000, 880000) * 1fs);
      core_rst_n = 1'b0;
      expect_core_drop(name);
      host.forget();
      eot_armed = 1'b0;
      host.post_write(REG_CONFIG, '{32'h0000_00F1});
      host.post_read(REG_ID, 1);
      host.post_read(REG_SCAN_TIMING, 4);
    end else begin
      channel_reset_at_edge(which, name);
    end

    // nothing taken or delivered while asserted
    repeat (random_range(8, 40)) begin
      @(posedge core_clk);
      #(POST_EDGE);
      if (fa_valid !== 1'b0 || fa_link_up !== 1'b0)
        report_error($sformatf("%s: fa_valid %b fa_link_up %b while asserted", name, fa_valid,
                               fa_link_up));
      if (core && mgmt_req_ready !== 1'b0)
        report_error($sformatf("%s: mgmt_req_ready %b while asserted", name, mgmt_req_ready));
    end
    if (core) begin
      check_reset_ports(4'hF, 1'b1, name);
    end else begin
      check_reset_ports(4'(1 << which), 1'b1, name);
      for (int c = 0; c < channel_count; c++)
        if (c != which && moving[c] && afe_pi_code[c] === {WIRES{7'd64}})
          report_error($sformatf("%s: loops of channel %0d back at code 64", name, c));
      host.read1(REG_STATUS, value);
      if (value[3:0] != 4'(ST_SETTLE) || value[4])
        report_error($sformatf("%s: STATUS %08h while asserted, expected SETTLE", name, value));
      host.read1(REG_MARGIN, value);
      if (value != margin)
        report_error($sformatf("%s: MARGIN %08h while asserted, expected %08h", name, value,
                               margin));
    end

    // release, then requests, fa_retrain and front-end words in the first cycle
    random_phase();
    if (core) begin
      core_rst_n = 1'b1;
    end else begin
      rx_wrst_n[which] = 1'b1;
      host.post_read(REG_ID, 1);
      host.post_write(REG_MARGIN, '{margin + 32'd1});
      host.post_read(REG_MARGIN, 1);
      fork
        first_codes(which, name);
      join_none
    end
    @(posedge core_clk);
    #(POST_EDGE);
    if (core && mgmt_req_ready !== 1'b0)
      report_error($sformatf("%s: mgmt_req_ready high at the first edge after release", name));
    #(DRIVE_DELAY);
    fa_retrain = 1'b1;
    if (mgmt_req_valid !== 1'b1)
      report_error($sformatf("%s: no request in the first cycle after release", name));
    @(posedge core_clk);
    #(DRIVE_DELAY);
    fa_retrain = 1'b0;
    if (fa_valid !== 1'b0 || fa_link_up !== 1'b0)
      report_error($sformatf("%s: fa_valid %b fa_link_up %b after release", name, fa_valid,
                             fa_link_up));

    // requests served normally
    host.wait_idle();
    if (core) begin
      host.take(response, data);
      if (response != RSP_DONE)
        report_error($sformatf("%s: CONFIG write after release: STATUS %0d", name, response));
      host.take(response, data);
      if (response != RSP_DONE || data.size() != 1 || data[0] != BLOCK_ID)
        report_error($sformatf("%s: ID read after release", name));
      host.take(response, data);
      if (response != RSP_DONE || data.size() != 4 || data[0] != 32'h0000_4018 || data[1] != 32'h8
          || data[2] != 32'h1 || data[3] != 32'h0004_0084)
        report_error($sformatf("%s: SCAN_TIMING to LOOP not at reset values", name));
      host.read(REG_RETIRE, 8, response, data);
      foreach (data[i])
        if (data[i] != 32'h0)
          report_error($sformatf("%s: RETIRE or LOCK word %0d is %08h", name, i, data[i]));
      host.read1(REG_STATUS, value);
      if (value[3:0] == 4'(ST_IDLE))
        report_error($sformatf("%s: STATUS %08h, no training after release", name, value));
    end else begin
      host.take(response, data);
      if (response != RSP_DONE || data.size() != 1 || data[0] != BLOCK_ID)
        report_error($sformatf("%s: ID read after release", name));
      host.take(response, data);
      if (response != RSP_DONE)
        report_error($sformatf("%s: MARGIN write after release: STATUS %0d", name, response));
      host.take(response, data);
      if (response != RSP_DONE || data.size() != 1 || data[0] != margin + 32'd1)
        report_error($sformatf("%s: MARGIN read after release", name));
      host.read(REG_CONFIG, 1, response, data);
      if (response != RSP_DONE || data.size() != 1 || data[0] != 32'h0000_00F1)
        report_error($sformatf("%s: CONFIG changed by the reset", name));
    end

    // training after the release
    if (core) begin
      host.write1(REG_LOOP, {8'h00, 16'(FAST_SETTLE), 4'd8, 4'd4});
      start_training();
    end
    expect_link_up($sformatf("after %s", name));
    wait_beats(500);
    if (core) begin
      host.read1(REG_CONFIG, value);
      if (value != 32'h0000_00F1)
        report_error($sformatf("%s: CONFIG %08h after the write at release", name, value));
    end
  endtask

  // Nine core periods are exactly one clock-source frame, so the reset lands
  // its offset before the ninth edge after the cadence samples.
  task automatic channel_reset_at_edge(input int channel, input string name);
    logic [8:0] cadence;
    logic [5:0] valid_after;
    logic [5:0] link_after;
    int         link_fall;

    for (int k = 0; k < 9; k++) begin
      @(posedge core_clk);
      #(POST_EDGE);
      cadence[k] = fa_valid;
      if (fa_link_up !== 1'b1)
        report_error($sformatf("%s: link down before the reset", name));
    end
    #(clocks.frame_fs * 1fs - EDGE_OFFSET_FS[channel] * 1fs - POST_EDGE);
    rx_wrst_n[channel] = 1'b0;
    for (int k = 0; k < 6; k++) begin
      @(posedge core_clk);
      #(POST_EDGE);
      valid_after[k] = fa_valid;
      link_after[k]  = fa_link_up;
    end

    // both flags fall on one edge, fa_valid on its cadence until then
    link_fall = -1;
    for (int k = 5; k >= 0; k--)
      if (link_after[k] !== 1'b1)
        link_fall = k;
    if ($isunknown({valid_after, link_after}))
      report_error($sformatf("%s: unknown flit flag after the reset", name));
    if (link_fall < 0) begin
      report_error($sformatf("%s: fa_link_up high six core edges after the reset", name));
    end else begin
      $display("%s %0d fs before a core edge: fa_link_up low from core edge %0d", name,
               EDGE_OFFSET_FS[channel], link_fall + 1);
      if (link_fall + 1 != CHANNEL_DROP_EDGE && link_fall + 1 != CHANNEL_DROP_LATE)
        report_error($sformatf("%s: fa_link_up fell at core edge %0d, expected %0d or %0d", name,
                               link_fall + 1, CHANNEL_DROP_EDGE, CHANNEL_DROP_LATE));
      for (int k = 0; k < 6; k++) begin
        if (k < link_fall && valid_after[k] !== cadence[(8 + k) % 9])
          report_error($sformatf("%s: fa_valid %b at core edge %0d, before fa_link_up fell", name,
                                 valid_after[k], k + 1));
        if (k >= link_fall && (valid_after[k] !== 1'b0 || link_after[k] !== 1'b0))
          report_error($sformatf("%s: fa_valid %b fa_link_up %b at core edge %0d", name,
                                 valid_after[k], link_after[k], k + 1));
      end
    end
  endtask

  // loops from code 64 in the first word-clock cycle after release
  task automatic first_codes(input int channel, input string name);
    case (channel)
      0:       @(posedge rx_wclk[0]);
      1:       @(posedge rx_wclk[1]);
      2:       @(posedge rx_wclk[2]);
      default: @(posedge rx_wclk[3]);
    endcase
    #(POST_EDGE);
    if (afe_pi_code[channel] !== {WIRES{7'd64}})
      report_error($sformatf("%s: afe%0d_pi_code not 64 in the first word-clock cycle", name,
                             channel));
  endtask

  // ==========================================================================
  // Core reset inside the host's drive delay
  // ==========================================================================
  // Words of the requests posted before the reset that the host had not yet
  // driven. None of them may appear on the port after the reset.
  logic [31:0] stale_words [$];
  bit          stale_watch = 1'b0;

  always @(mgmt_req_data or mgmt_req_valid)
    if (stale_watch && mgmt_req_valid === 1'b1)
      foreach (stale_words[i])
        if (mgmt_req_data === stale_words[i])
          report_error($sformatf("request word %08h posted before core_rst_n fell, driven after it",
                                 mgmt_req_data));

  task automatic run_drive_reset();
    default_wires();
    power_on();
    reset_in_drive(1'b0);
    reset_in_drive(1'b1);
  endtask

  // core_rst_n falls half a drive delay after the edge that takes a write
  // header, with a read queued behind the write. The host's queue is dropped
  // at once, or with forget_late only at the next core edge.
  task automatic reset_in_drive(input bit forget_late);
    string       name;
    logic [31:0] write [$];
    logic [31:0] read [$];
    logic [31:0] empty [$];

    name  = forget_late ? "reset in drive delay, queue dropped late" : "reset in drive delay";
    write = '{host.make_header(OP_WRITE, 3, REG_SCAN_TIMING), 32'h0000_2C33, 32'h0000_0021,
              32'h0000_0007};
    read  = '{host.make_header(OP_READ, 1, REG_MARGIN)};
    host.post_raw(write, 0);
    host.post_raw(read, 1);
    stale_words = '{write[1], write[2], write[3], read[0]};

    while (mgmt_req_valid !== 1'b1 || mgmt_req_ready !== 1'b1)
      @(posedge core_clk);
    #(DRIVE_DELAY / 2);
    core_rst_n  = 1'b0;
    stale_watch = 1'b1;
    expect_core_drop(name);
    if (forget_late)
      @(posedge core_clk);
    host.forget();
    eot_armed = 1'b0;
    host.post_write(REG_CONFIG, '{32'h0000_00F1});
    host.post_read(REG_ID, 1);
    host.post_read(REG_SCAN_TIMING, 4);

    repeat (4) begin
      @(posedge core_clk);
      #(POST_EDGE);
      if (mgmt_req_ready !== 1'b0)
        report_error($sformatf("%s: mgmt_req_ready %b while asserted", name, mgmt_req_ready));
    end
    core_rst_n = 1'b1;

    // only the requests posted after the reset are served
    host.wait_idle();
    stale_watch = 1'b0;
    expect_response({name, ": CONFIG write"}, RSP_DONE, empty);
    expect_response({name, ": ID read"}, RSP_DONE, '{BLOCK_ID});
    expect_response({name, ": SCAN_TIMING to LOOP read"}, RSP_DONE,
                    '{32'h0000_4018, 32'h8, 32'h1, 32'h0004_0084});
  endtask

  // ==========================================================================
  // Channel resets during training
  // ==========================================================================
  task automatic run_train_reset();
    default_wires();
    power_on();
    train_reset();
  endtask

  // A reset in the eye scan and one in DESKEW. The scan's results must be
  // discarded, and SKIP_SCAN keeps the restarted training short.
  task automatic train_reset();
    logic [31:0] value;
    bit          first_done;
    longint      deadline;
    int          state;

    configure(1'b0, SCAN_LOOP);
    start_training();

    // into the eye scan, past its first wire
    deadline = core_cycles + 30000;
    do begin
      wait_cycles(300);
      first_done = 1'b1;
      for (int c = 0; c < channel_count; c++) begin
        host.read1(REG_EYE + 16'(32 * c), value);
        first_done &= value[31];
      end
    end while (!first_done && core_cycles < deadline);
    if (!first_done)
      report_error("train_reset: no eye result before the reset in the scan");

    host.write1(REG_CONFIG, 32'h0000_00F1);
    wait_cycles(random_range(100, 2000));
    host.read1(REG_STATUS, value);
    if (value[3:0] != 4'(ST_SCAN) || !value[6])
      report_error($sformatf("train_reset: STATUS %08h before the reset, expected a scan", value));
    pulse_in_training(2, "train_reset: rx_wrst2_n in the eye scan");
    check_eyes_cleared("train_reset: after the reset in the eye scan");

    // to DESKEW, then the second pulse
    train(1'b1, 0, 30000, state, ST_DESKEW, 10);
    if (state != ST_DESKEW)
      report_error($sformatf("train_reset: training ended in state %0d before DESKEW", state));
    wait_cycles(random_range(0, 400));
    pulse_in_training(1, "train_reset: rx_wrst1_n in DESKEW");

    expect_link_up("train_reset: after the reset in DESKEW");
    for (int c = 0; c < CHANNELS; c++)
      if (map_seen[c] !== 18'h0)
        report_error($sformatf("train_reset: RETIRE[%0d] %05h in MAP_WAIT", c, map_seen[c]));
    check_eyes_cleared("train_reset: after link up");
    wait_beats(1000);
  endtask

  // training held at SETTLE through the pulse and run from SETTLE after it
  task automatic pulse_in_training(input int channel, input string step);
    logic [31:0] status;

    #(random_range(1000, 880000) * 1fs);
    rx_wrst_n[channel] = 1'b0;
    wait_cycles(CHANNEL_DROP_LATE + 2);
    host.read1(REG_STATUS, status);
    if (status[3:0] != 4'(ST_SETTLE) || status[4] || status[6])
      report_error($sformatf("%s: STATUS %08h, expected SETTLE with no scan running", step,
                             status));
    wait_cycles(random_range(20, 200));
    check_reset_ports(4'(1 << channel), 1'b0, step);
    random_phase();
    rx_wrst_n[channel] = 1'b1;
    wait_cycles(CHANNEL_DROP_LATE + 2);
    host.read1(REG_STATUS, status);
    if (status[3:0] != 4'(ST_SETTLE))
      report_error($sformatf("%s: STATUS %08h after the release, expected SETTLE", step, status));
  endtask

  // a discarded scan leaves every EYE word at 0
  task automatic check_eyes_cleared(input string step);
    logic [31:0] eyes [$];
    for (int c = 0; c < channel_count; c++) begin
      read_eyes(c, eyes);
      foreach (eyes[w])
        if (eyes[w] !== 32'h0)
          report_error($sformatf("%s: EYE[%0d][%0d] %08h, expected 0", step, c, w, eyes[w]));
    end
  endtask

  // ==========================================================================
  // Partner patterns against the model's first words
  // ==========================================================================
  logic [15:0] first_words [2 * PATTERNS];

  task automatic check_patterns();
    #1ns;
    $readmemh("tb/vectors/prbs_first_words.hex", first_words);
    for (int n = 0; n < PATTERNS; n++)
      for (int j = 0; j < 2; j++)
        if (link[0].u_model.frame[n][j] !== first_words[2 * n + j])
          report_error($sformatf("pattern %0d word %0d: %04h, the model gives %04h", n, j,
                                 link[0].u_model.frame[n][j], first_words[2 * n + j]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  string       test_name;
  int unsigned seed;
  bit          verbose;

  initial begin
    longint phases [CHANNELS];
    int     base_phase;
    int     spread;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    if (!$value$plusargs("spread=%d", spread))
      spread = PHASE_SPREAD;
    base_phase = random_range(0, 999_000 - spread);
    for (int n = 0; n < CHANNELS; n++)
      phases[n] = longint'(base_phase + random_range(0, spread));
    // capture mode holds core_clk and the word clocks low
    if (test_name != "scan_clock")
      clocks.start(phases);
    $display("test %s seed %0d core period %.6f ns", test_name, seed, clocks.period_ns);

    check_patterns();

    case (test_name)
      "workload":        run_workload();
      "resets":          run_resets();
      "stuck":           run_stuck();
      "closed":          run_closed();
      "skew":            run_skew();
      "offsets":         run_offsets();
      "retrain":         run_retrain();
      "mgmt":            run_mgmt();
      "loop":            run_loop();
      "partner_map":     run_partner_map();
      "eot":             run_eot();
      "scan_clock":      run_scan_clock();
      "deskew_straddle": run_deskew_straddle();
      "chan_reset_edge": run_chan_reset_edge();
      "train_reset":     run_train_reset();
      "drive_reset":     run_drive_reset();
      default:           report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycles);
    $display("flits %0d link-ups %0d", valid_beats, link_ups);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    longint limit_ns;
    int     phases;
    int     beyond_phases;
    #1ns;
    limit_ns = WATCHDOG_NS;
    if (test_name == "stuck" || test_name == "closed")
      limit_ns = SCAN_WATCHDOG_NS;
    if (test_name == "skew") begin
      if (!$value$plusargs("phases=%d", phases))
        phases = SWEEP_PHASES;
      if (!$value$plusargs("beyond_phases=%d", beyond_phases))
        beyond_phases = BEYOND_PHASES;
      limit_ns = WATCHDOG_NS * (phases + beyond_phases) / (2 * SWEEP_PHASES);
    end
    #(limit_ns * 1ns);
    $display("BENCH FAIL watchdog at %0d core cycles", core_cycles);
    $finish;
  end

endmodule
