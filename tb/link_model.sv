// ============================================================================
// link_model.sv : link partner and front-end model, one channel
// ============================================================================

`timescale 1ns/1fs

module link_model
  import d2drx_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic              wclk,
  input  logic [17:0]       partner_retire,
  input  logic              eot_armed,
  input  longint            eot_index,
  input  int unsigned       flit_base,
  output logic [287:0]      afe_data,
  output logic [287:0]      afe_edge,
  output logic [287:0]      afe_mon,
  input  logic [125:0]      afe_pi_code,
  input  logic [4:0]        afe_mon_phase,
  input  logic [3:0]        afe_mon_volt
);

  localparam int LOOP_WORDS = 4096;

  // ==========================================================================
  // Wire settings
  // ==========================================================================
  // bit_delay is the partner's lane delay in whole bits (16 per word), fine_skew
  // the front end's fraction in 1/128 UI, eye_width in monitor phases and
  // eye_height in voltage steps each side of the threshold.
  int bit_delay  [WIRES];
  int fine_skew  [WIRES];
  int eye_width  [WIRES];
  int eye_height [WIRES];
  int fault      [WIRES];

  initial begin
    for (int w = 0; w < WIRES; w++) begin
      bit_delay[w]  = 0;
      fine_skew[w]  = 0;
      eye_width[w]  = 16;
      eye_height[w] = 4;
      fault[w]      = FAULT_NONE;
    end
  end

  task automatic set_wire(input int wire_number, input int delay, input int skew, input int width,
                          input int height, input int wire_fault);
    bit_delay[wire_number]  = delay;
    fine_skew[wire_number]  = skew;
    eye_width[wire_number]  = width;
    eye_height[wire_number] = height;
    fault[wire_number]      = wire_fault;
  endtask

  // ==========================================================================
  // Training frames
  // ==========================================================================
  logic [15:0] frame [PATTERNS][FRAME_WORDS];

  initial begin
    logic [14:0] state;
    for (int n = 0; n < PATTERNS; n++) begin
      state = pattern_seed(n);
      for (int j = 0; j < FRAME_WORDS; j++) begin
        for (int i = 0; i < 16; i++) begin
          frame[n][j][i] = state[14];
          state = {state[13:0], state[14] ^ state[13]};
        end
      end
    end
  end

  // ==========================================================================
  // Partner words
  // ==========================================================================
  int pattern_of_wire [WIRES];
  int lane_of_wire    [WIRES];

  always_comb begin
    wire_patterns(partner_retire, pattern_of_wire);
    for (int w = 0; w < WIRES; w++)
      lane_of_wire[w] = (pattern_of_wire[w] < LANES) ? pattern_of_wire[w] : -1;
  end

  function automatic logic [15:0] partner_word(input int wire_number, input longint word);
    if (word < 0)
      return 16'h0000;
    if (eot_armed && word == eot_index)
      return EOT_WORD;
    if (eot_armed && word > eot_index && lane_of_wire[wire_number] >= 0)
      return flit_word(flit_base + int'(word - eot_index - 1), CHANNEL, lane_of_wire[wire_number]);
    return frame[pattern_of_wire[wire_number]][int'(word % FRAME_WORDS)];
  endfunction

  // ==========================================================================
  // Open-loop drive for loop checks
  // ==========================================================================
  logic        loop_active = 1'b0;
  int          loop_wire   = 0;
  int          loop_length = 0;
  int          loop_index  = 0;
  logic [15:0] loop_data [LOOP_WORDS];
  logic [15:0] loop_edge [LOOP_WORDS];
  logic [6:0]  loop_code [LOOP_WORDS];

  // ==========================================================================
  // Sampling, one word per wire at each rising edge
  // ==========================================================================
  longint      word_count = 0;
  logic [15:0] sent_last     [WIRES];
  logic [15:0] received_now  [WIRES];
  logic [15:0] received_last [WIRES];

  initial begin
    for (int w = 0; w < WIRES; w++) begin
      sent_last[w]     = '0;
      received_now[w]  = '0;
      received_last[w] = '0;
    end
    afe_data = '0;
    afe_edge = '0;
    afe_mon  = '0;
  end

  function automatic int floor128(input int value);
    return (value >= 0) ? value / 128 : -((127 - value) / 128);
  endfunction

  always @(posedge wclk) begin
    logic [287:0] data_bus;
    logic [287:0] edge_bus;
    logic [287:0] mon_bus;
    logic [15:0]  sent;
    logic [31:0]  sent_pair;
    logic [15:0]  received_next;
    logic [47:0]  window;
    logic [15:0]  data;
    logic [15:0]  edge_word;
    logic [15:0]  mon;
    int           code;
    int           offset;
    int           phase;
    int           volt;
    int           monitor_offset;
    bit           in_eye;

    phase = int'(afe_mon_phase);
    volt  = int'(afe_mon_volt);

    for (int w = 0; w < WIRES; w++) begin

      // received serial stream, one word ahead
      sent          = partner_word(w, word_count + 1 - longint'(bit_delay[w] / 16));
      sent_pair     = {sent, sent_last[w]};
      received_next = sent_pair[16 - (bit_delay[w] % 16) +: 16];
      sent_last[w]  = sent;
      window        = {received_next, received_now[w], received_last[w]};

      // data and edge samplers
      code      = int'(afe_pi_code[7*w +: 7]);
      offset    = code - fine_skew[w];
      data      = window[16 + floor128(offset) +: 16];
      edge_word = window[16 + floor128(offset - 64) +: 16];

      // monitor against a rectangular eye around the bit center
      monitor_offset = offset - 64 + 4 * (phase - 16);
      in_eye = (monitor_offset >= -2 * eye_width[w]) && (monitor_offset < 2 * eye_width[w])
               && (volt - 8 < eye_height[w]) && (8 - volt < eye_height[w]);
      mon = in_eye ? data : ~data;

      case (fault[w])
        FAULT_LOW: begin
          data      = 16'h0000;
          edge_word = 16'h0000;
          mon       = 16'h0000;
        end
        FAULT_HIGH: begin
          data      = 16'hFFFF;
          edge_word = 16'hFFFF;
          mon       = 16'hFFFF;
        end
        FAULT_NOISE: begin
          data      = 16'(random32());
          edge_word = 16'(random32());
          mon       = 16'(random32());
        end
        default: ;
      endcase

      if (loop_active && w == loop_wire) begin
        if (loop_index < loop_length) begin
          data      = loop_data[loop_index];
          edge_word = loop_edge[loop_index];
        end else begin
          data      = 16'h0000;
          edge_word = 16'h0000;
        end
        mon = data;
        if (loop_index < LOOP_WORDS)
          loop_code[loop_index] = 7'(code);
      end

      data_bus[16*w +: 16] = data;
      edge_bus[16*w +: 16] = edge_word;
      mon_bus[16*w +: 16]  = mon;

      received_last[w] = received_now[w];
      received_now[w]  = received_next;
    end

    if (loop_active)
      loop_index++;
    word_count++;

    afe_data <= data_bus;
    afe_edge <= edge_bus;
    afe_mon  <= mon_bus;
  end

endmodule
