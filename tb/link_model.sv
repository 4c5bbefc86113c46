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
  // bit_delay is the partner's lane delay in whole bits (16 per word) and
  // fine_skew the front end's fraction in 1/128 UI. The open eye is a block of
  // monitor points, eye_width phases from eye_phase by eye_rows voltages from
  // eye_row, less the phase eye_notch (-1 for none).
  int bit_delay  [WIRES];
  int fine_skew  [WIRES];
  int eye_phase  [WIRES];
  int eye_width  [WIRES];
  int eye_row    [WIRES];
  int eye_rows   [WIRES];
  int eye_notch  [WIRES];
  int fault      [WIRES];

  initial
    for (int w = 0; w < WIRES; w++)
      set_wire(w, 0, 0, 16, 4, FAULT_NONE);

  // an eye centred on the data sampler, height steps each side of the threshold
  task automatic set_wire(input int wire_number, input int delay, input int skew, input int width,
                          input int height, input int wire_fault);
    bit_delay[wire_number] = delay;
    fine_skew[wire_number] = skew;
    fault[wire_number]     = wire_fault;
    set_eye(wire_number, 16 - width / 2, width, 9 - height, (height > 0) ? 2 * height - 1 : 0, -1);
  endtask

  task automatic set_eye(input int wire_number, input int phase, input int width, input int row,
                         input int rows, input int notch);
    eye_phase[wire_number] = phase;
    eye_width[wire_number] = width;
    eye_row[wire_number]   = row;
    eye_rows[wire_number]  = rows;
    eye_notch[wire_number] = notch;
  endtask

  // The monitor agrees with the data sampler on a fixed set of points, not
  // on a window around the loop's code. A window that moved with the code
  // would let the loop's dither decide the bins at the eye edges.
  function automatic bit monitor_clean(input int wire_number, input int phase, input int volt);
    case (fault[wire_number])
      FAULT_LOW, FAULT_HIGH: return 1'b1;
      FAULT_NOISE:           return 1'b0;
      default:               return phase >= eye_phase[wire_number]
                                    && phase < eye_phase[wire_number] + eye_width[wire_number]
                                    && volt >= eye_row[wire_number]
                                    && volt < eye_row[wire_number] + eye_rows[wire_number]
                                    && phase != eye_notch[wire_number];
    endcase
  endfunction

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
  int          pattern_of_wire [WIRES];
  int          lane_of_wire    [WIRES];
  logic [17:0] retire_applied  = '0;
  bit          patterns_ready  = 1'b0;

  function automatic void update_patterns();
    wire_patterns(partner_retire, pattern_of_wire);
    for (int w = 0; w < WIRES; w++)
      lane_of_wire[w] = (pattern_of_wire[w] < LANES) ? pattern_of_wire[w] : -1;
    retire_applied = partner_retire;
    patterns_ready = 1'b1;
  endfunction

  function automatic logic [15:0] partner_word(input int wire_number, input longint word);
    if (word < 0)
      return 16'h0000;
    if (eot_armed && word >= eot_index) begin
      if (word == eot_index)
        return EOT_WORD;
      if (lane_of_wire[wire_number] >= 0)
        return flit_word(flit_base + int'(word - eot_index - 1), CHANNEL, lane_of_wire[wire_number]);
    end
    return frame[pattern_of_wire[wire_number]][11'(word)];
  endfunction

  // ==========================================================================
  // Open-loop drive for loop checks
  // ==========================================================================
  // While loop_active is set every wire carries the same loop words, zero
  // words beyond loop_length, and the code of each wire is kept per edge.
  logic        loop_active = 1'b0;
  int          loop_length = 0;
  int          loop_index  = 0;
  logic [15:0] loop_data [LOOP_WORDS];
  logic [15:0] loop_edge [LOOP_WORDS];
  logic [6:0]  loop_code [WIRES][LOOP_WORDS];

  // ==========================================================================
  // Sampling, one word per wire at each rising edge
  // ==========================================================================
  // A burst sends the next burst_words partner words inverted on every wire.
  longint      word_count  = 0;
  int          burst_words = 0;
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

  // Lane delays and sampler offsets use shifts, because a division per wire
  // and edge costs more than the rest of the model.
  always @(posedge wclk) begin
    logic [287:0] data_bus;
    logic [287:0] edge_bus;
    logic [287:0] mon_bus;
    logic [15:0]  sent;
    logic [15:0]  received_next;
    logic [47:0]  window;
    logic [15:0]  data;
    logic [15:0]  edge_word;
    logic [15:0]  mon;
    int           code;
    int           offset;

    if (!patterns_ready || partner_retire != retire_applied)
      update_patterns();

    for (int w = 0; w < WIRES; w++) begin

      // received serial stream, one word ahead
      sent          = partner_word(w, word_count + 1 - longint'(bit_delay[w] >> 4));
      if (burst_words > 0)
        sent = ~sent;
      received_next = 16'({sent, sent_last[w]} >> (16 - (bit_delay[w] & 15)));
      sent_last[w]  = sent;
      window        = {received_next, received_now[w], received_last[w]};

      // data and edge samplers
      code      = int'(afe_pi_code[7*w +: 7]);
      offset    = code - fine_skew[w];
      data      = 16'(window >> (16 + (offset >>> 7)));
      edge_word = 16'(window >> (16 + ((offset - 64) >>> 7)));

      case (fault[w])
        FAULT_LOW:   {data, edge_word} = '0;
        FAULT_HIGH:  {data, edge_word} = '1;
        FAULT_NOISE: begin
          data      = 16'(random32());
          edge_word = 16'(random32());
        end
        default: ;
      endcase

      if (loop_active) begin
        if (loop_index < loop_length) begin
          data      = loop_data[loop_index];
          edge_word = loop_edge[loop_index];
        end else begin
          data      = 16'h0000;
          edge_word = 16'h0000;
        end
        if (loop_index < LOOP_WORDS)
          loop_code[w][loop_index] = 7'(code);
      end

      // a noisy wire disagrees in at least one bit of every word
      if (loop_active || monitor_clean(w, int'(afe_mon_phase), int'(afe_mon_volt)))
        mon = data;
      else if (fault[w] == FAULT_NOISE)
        mon = data ^ (16'(random32()) | 16'h0001);
      else
        mon = ~data;

      data_bus[16*w +: 16] = data;
      edge_bus[16*w +: 16] = edge_word;
      mon_bus[16*w +: 16]  = mon;

      received_last[w] = received_now[w];
      received_now[w]  = received_next;
    end

    if (loop_active)
      loop_index++;
    if (burst_words > 0)
      burst_words--;
    word_count++;

    afe_data <= data_bus;
    afe_edge <= edge_bus;
    afe_mon  <= mon_bus;
  end

endmodule
