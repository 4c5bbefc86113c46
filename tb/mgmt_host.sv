// ============================================================================
// mgmt_host.sv : management packet host and response checker
// ============================================================================

`timescale 1ns/1fs

module mgmt_host
  import d2drx_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  output logic [31:0] req_data,
  output logic        req_valid,
  output logic        req_last,
  input  logic        req_ready,
  input  logic [31:0] rsp_data,
  input  logic        rsp_valid,
  input  logic        rsp_last,
  output logic        rsp_ready
);

  // ==========================================================================
  // Queues
  // ==========================================================================
  // Every posted packet leaves its header and the length of a successful read
  // in the expect queues. Responses wait as STATUS and data until taken.
  logic [31:0] post_words    [$];
  int          post_sizes    [$];
  int          post_epochs   [$];
  logic [31:0] expect_header [$];
  int          expect_size   [$];
  logic [3:0]  done_status   [$];
  logic [31:0] done_data     [$];
  int          done_count    [$];
  logic [31:0] partial       [$];

  logic [3:0]  next_tag      = 4'd0;
  int          ready_percent = 100;
  int          reset_epoch   = 0;

  initial begin
    req_data  = '0;
    req_valid = 1'b0;
    req_last  = 1'b0;
    rsp_ready = 1'b1;
  end

  always @(negedge core_rst_n)
    reset_epoch++;

  // ==========================================================================
  // Request sender
  // ==========================================================================
  // The sender sleeps while nothing is queued, because a drive in every idle
  // cycle adds a time step to each core cycle and slows every run. The host
  // runs on scan_clk in capture mode, when core_clk is held.
  //
  // A packet leaves the queue whole and is dropped at the first drive time
  // after a core reset that followed its posting, because core_rst_n can fall
  // inside the drive delay, before or after the test calls forget().
  int queued_packets = 0;

  initial begin
    int          epoch;
    int          size;
    logic [31:0] words [$];
    forever begin
      wait (queued_packets > 0);
      @(posedge core_clk or posedge scan_clk);
      #(DRIVE_DELAY);
      while (post_sizes.size() > 0) begin
        size  = post_sizes.pop_front();
        epoch = post_epochs.pop_front();
        queued_packets--;
        words.delete();
        repeat (size)
          words.push_back(post_words.pop_front());

        for (int i = 0; i < size && epoch == reset_epoch; i++) begin
          req_data  = words[i];
          req_last  = (i == size - 1);
          req_valid = 1'b1;
          do
            @(posedge core_clk or posedge scan_clk);
          while (!req_ready && epoch == reset_epoch);
          #(DRIVE_DELAY);
        end
      end
      req_valid = 1'b0;
      req_last  = 1'b0;
    end
  end

  // ==========================================================================
  // Response collector
  // ==========================================================================
  always @(posedge core_clk or posedge scan_clk) begin
    if (!core_rst_n) begin
      partial.delete();
    end else if (rsp_valid && rsp_ready) begin
      partial.push_back(rsp_data);
      if (rsp_last)
        finish_response();
    end
    rsp_ready <= (random32() % 100) < ready_percent;
  end

  function automatic void finish_response();
    logic [31:0] header;
    logic [31:0] sent;
    int          size;
    string       text;
    header = partial[0];
    if (expect_header.size() == 0) begin
      report_error($sformatf("mgmt: response %08h with no request outstanding", header));
      partial.delete();
      return;
    end
    sent = expect_header.pop_front();
    size = expect_size.pop_front();
    text = $sformatf("mgmt: request %08h response %08h", sent, header);
    if (header[31:16] != sent[31:16])
      report_error({text, ": OP, TAG or LENGTH not returned"});
    if (header[15:4] != 12'h000)
      report_error({text, ": bits 15:4 not zero"});
    if (header[3:0] == RSP_DONE && sent[31:28] == OP_READ) begin
      if (partial.size() != size + 1)
        report_error($sformatf("%s: %0d words for a read of %0d", text, partial.size(), size));
    end else if (partial.size() != 1) begin
      report_error($sformatf("%s: %0d words, expected the header alone", text, partial.size()));
    end
    done_status.push_back(header[3:0]);
    done_count.push_back(partial.size() - 1);
    for (int i = 1; i < partial.size(); i++)
      done_data.push_back(partial[i]);
    partial.delete();
  endfunction

  // runaway response
  always @(posedge core_clk or posedge scan_clk) begin
    if (core_rst_n && partial.size() > 300)
      report_error("mgmt: response packet never ends");
  end

  // ==========================================================================
  // Posting and taking responses
  // ==========================================================================
  function automatic logic [31:0] make_header(input logic [3:0] op, input int length,
                                         input logic [15:0] address);
    logic [31:0] word;
    word = {op, next_tag, 8'(length - 1), address};
    next_tag++;
    return word;
  endfunction

  // raw packet: the words as given, with the response expected for length
  function automatic void post_raw(input logic [31:0] words [$], input int read_length);
    foreach (words[i])
      post_words.push_back(words[i]);
    post_sizes.push_back(words.size());
    post_epochs.push_back(reset_epoch);
    queued_packets++;
    expect_header.push_back(words[0]);
    expect_size.push_back(read_length);
  endfunction

  function automatic void post_read(input logic [15:0] address, input int length);
    logic [31:0] words [$];
    words.push_back(make_header(OP_READ, length, address));
    post_raw(words, length);
  endfunction

  function automatic void post_write(input logic [15:0] address, input logic [31:0] values [$]);
    logic [31:0] words [$];
    words.push_back(make_header(OP_WRITE, values.size(), address));
    foreach (values[i])
      words.push_back(values[i]);
    post_raw(words, 0);
  endfunction

  function automatic int outstanding();
    return expect_header.size();
  endfunction

  task automatic wait_idle(input int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    while (expect_header.size() > 0 && cycles < limit_cycles) begin
      @(posedge core_clk or posedge scan_clk);
      cycles++;
    end
    if (expect_header.size() > 0)
      report_error($sformatf("mgmt: %0d responses missing after %0d cycles",
                             expect_header.size(), limit_cycles));
  endtask

  // oldest response: its STATUS and data words
  function automatic void take(output logic [3:0] status, output logic [31:0] data [$]);
    int count;
    data.delete();
    if (done_status.size() == 0) begin
      status = 4'hF;
      report_error("mgmt: response taken before it arrived");
      return;
    end
    status = done_status.pop_front();
    count  = done_count.pop_front();
    for (int i = 0; i < count; i++)
      data.push_back(done_data.pop_front());
  endfunction

  // drop what a reset cut off
  function automatic void forget();
    post_words.delete();
    post_sizes.delete();
    post_epochs.delete();
    queued_packets = 0;
    expect_header.delete();
    expect_size.delete();
    done_status.delete();
    done_data.delete();
    done_count.delete();
    partial.delete();
  endfunction

  // ==========================================================================
  // Blocking accesses
  // ==========================================================================
  task automatic read(input logic [15:0] address, input int length,
                      output logic [3:0] status, output logic [31:0] data [$]);
    wait_idle();
    post_read(address, length);
    wait_idle();
    take(status, data);
  endtask

  task automatic read1(input logic [15:0] address, output logic [31:0] value);
    logic [3:0]  status;
    logic [31:0] data [$];
    read(address, 1, status, data);
    if (status != RSP_DONE)
      report_error($sformatf("mgmt: read of %04h answered with STATUS %0d", address, status));
    value = (data.size() > 0) ? data[0] : 32'h0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] values [$],
                       output logic [3:0] status);
    logic [31:0] data [$];
    wait_idle();
    post_write(address, values);
    wait_idle();
    take(status, data);
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] value,
                        input logic [3:0] expected = RSP_DONE);
    logic [3:0]  status;
    logic [31:0] values [$];
    values.push_back(value);
    write(address, values, status);
    if (status != expected)
      report_error($sformatf("mgmt: write of %08h to %04h answered with STATUS %0d, expected %0d",
                             value, address, status, expected));
  endtask

endmodule
