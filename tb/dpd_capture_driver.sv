// ============================================================================
// dpd_capture_driver.sv: capture beats, slot strobes and temperature code
// ============================================================================

`timescale 1ns/1ps

module dpd_capture_driver (
  input  logic        clk_core,
  output logic        cap_valid,
  output logic [63:0] cap_data,
  output logic        tdd_tx_strobe,
  output logic        tdd_rx_strobe,
  output logic [11:0] temp_code
);

  localparam int  BEATS_DEPTH = 16384;
  localparam int  QUEUE_DEPTH = 8;
  localparam int  HALF_BEATS  = 512;
  localparam real DRIVE_DELAY = 0.05;

  localparam int SOURCE_FILE    = 0;
  localparam int SOURCE_PATTERN = 1;
  localparam int SOURCE_NONE    = 2;

  logic [63:0] beats [BEATS_DEPTH];

  // Pending halves
  logic [11:0] request_temp   [QUEUE_DEPTH];
  int          request_source [QUEUE_DEPTH];
  int          request_base   [QUEUE_DEPTH];
  int          request_head;
  int          request_tail;

  // Half in progress
  int          active_source;
  int          active_base;
  int          beat_index;
  bit          active;
  bit          rx_due;
  int          lead_cycles;
  int          lead_countdown;
  bit          lead_pending;
  bit          tail_due;
  int          tail_offset;
  int          tail_countdown;
  bit          tail_pending;
  bit          tx_due;
  logic [11:0] tx_temp;
  bit          temp_due;
  logic [11:0] temp_next;
  bit          junk_beats;
  int          phase;
  int          halves_done;
  int          error_count;

  initial begin
    request_head   = 0;
    request_tail   = 0;
    active_source  = SOURCE_NONE;
    active_base    = 0;
    beat_index     = 0;
    active         = 1'b0;
    rx_due         = 1'b0;
    lead_cycles    = 0;
    lead_countdown = 0;
    lead_pending   = 1'b0;
    tail_due       = 1'b0;
    tail_offset    = 0;
    tail_countdown = 0;
    tail_pending   = 1'b0;
    tx_due         = 1'b0;
    tx_temp        = 12'h000;
    temp_due       = 1'b0;
    temp_next      = 12'h000;
    junk_beats     = 1'b1;
    phase          = 0;
    halves_done    = 0;
    error_count    = 0;
    cap_valid      = 1'b0;
    cap_data       = 64'h0;
    tdd_tx_strobe  = 1'b0;
    tdd_rx_strobe  = 1'b0;
    temp_code      = 12'h000;
  end

  // Pattern beats
  // A fixed mix of the seed and the beat number, so that the expected bank
  // contents can be formed again from the same two numbers. Beats 3 and 5
  // carry the observation value -1.0 in I and in Q, which the basis must
  // saturate, inside the first update's taps.
  function automatic logic [63:0] pattern_beat(input int seed, input int index);
    logic [63:0] mix;
    mix = {32'(seed), 32'(index)} * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    if (index == 3) begin
      mix[47:32] = 16'h8000;
    end
    if (index == 5) begin
      mix[63:48] = 16'h8000;
    end
    return mix;
  endfunction

  function automatic logic [63:0] beat_value(input int source, input int base, input int index);
    if (source == SOURCE_FILE) begin
      return beats[base + index];
    end
    return pattern_beat(base, index);
  endfunction

  task automatic load_beats(input string file_name);
    for (int i = 0; i < BEATS_DEPTH; i++) begin
      beats[i] = 64'h0;
    end
    $readmemh(file_name, beats);
  endtask

  task automatic store_beat(input int index, input logic [63:0] value);
    beats[index] = value;
  endtask

  // Requests from the scenario
  task automatic request_half(input logic [11:0] temp, input int source, input int base);
    if (request_tail - request_head >= QUEUE_DEPTH) begin
      error_count = error_count + 1;
      $display("CHECK FAILED at %0.3f ns [capture driver]: more than %0d halves queued", $realtime, QUEUE_DEPTH);
      return;
    end
    request_temp[request_tail % QUEUE_DEPTH]   = temp;
    request_source[request_tail % QUEUE_DEPTH] = source;
    request_base[request_tail % QUEUE_DEPTH]   = base;
    request_tail = request_tail + 1;
  endtask

  task automatic request_rx_strobe();
    rx_due = 1'b1;
  endtask

  // The next queued half's strobe comes exactly `lead` cycles after a
  // receive strobe, which is placed for it.
  task automatic request_half_after_rx(input logic [11:0] temp, input int source, input int base,
                                       input int lead);
    if (lead < 1 || lead_cycles != 0 || lead_pending || request_head != request_tail) begin
      error_count = error_count + 1;
      $display("CHECK FAILED at %0.3f ns [capture driver]: a half after a receive strobe needs an empty queue and a lead of 1 or more",
               $realtime);
      return;
    end
    request_half(temp, source, base);
    lead_cycles = lead;
  endtask

  // The receive strobe comes `offset` cycles after the last beat of the
  // next queued half, or before it where the offset is negative.
  task automatic request_half_with_rx_at_last(input logic [11:0] temp, input int source, input int base,
                                              input int offset);
    if (offset < -3 || offset > 3 || tail_due || tail_pending || request_head != request_tail) begin
      error_count = error_count + 1;
      $display("CHECK FAILED at %0.3f ns [capture driver]: a receive strobe at the last beat needs an empty queue and an offset of -3 to +3",
               $realtime);
      return;
    end
    request_half(temp, source, base);
    tail_offset = offset;
    tail_due    = 1'b1;
  endtask

  // A lone strobe between beat slots, outside the half sequence
  task automatic request_tx_strobe(input logic [11:0] temp);
    tx_temp = temp;
    tx_due  = 1'b1;
  endtask

  task automatic set_temp(input logic [11:0] temp);
    temp_next = temp;
    temp_due  = 1'b1;
  endtask

  function automatic bit idle();
    return !active && request_head == request_tail && !lead_pending && !tail_pending;
  endfunction

  task automatic wait_idle();
    while (!idle()) begin
      @(posedge clk_core);
    end
  endtask

  // Beat cadence
  // A beat slot comes every third cycle. A strobe is placed in the cycle
  // just before a slot, so the half's first beat follows it directly. Slots
  // outside a half carry random beats, which the block must ignore. Every
  // output changes DRIVE_DELAY after the rising edge. A receive strobe that
  // leads a half is placed in the phase that puts the half's strobe exactly
  // its lead later, and one aimed at a half's last beat is counted from the
  // half's strobe.
  initial begin
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      phase = (phase == 2) ? 0 : phase + 1;

      tdd_tx_strobe = 1'b0;
      tdd_rx_strobe = 1'b0;
      cap_valid     = 1'b0;
      cap_data      = {$urandom, $urandom};

      if (rx_due) begin
        tdd_rx_strobe = 1'b1;
        rx_due        = 1'b0;
      end

      if (lead_pending) begin
        lead_countdown = lead_countdown - 1;
      end

      if (tail_pending) begin
        tail_countdown = tail_countdown - 1;
        if (tail_countdown == 0) begin
          tdd_rx_strobe = 1'b1;
          tail_pending  = 1'b0;
        end
      end

      if (lead_cycles != 0 && !active && phase == (2 - lead_cycles % 3 + 3) % 3) begin
        tdd_rx_strobe  = 1'b1;
        lead_pending   = 1'b1;
        lead_countdown = lead_cycles;
        lead_cycles    = 0;
      end

      if (temp_due) begin
        temp_code = temp_next;
        temp_due  = 1'b0;
      end

      if (tx_due && phase == 1) begin
        tdd_tx_strobe = 1'b1;
        temp_code     = tx_temp;
        tx_due        = 1'b0;
      end

      if (phase == 0) begin
        if (active) begin
          cap_valid  = 1'b1;
          cap_data   = beat_value(active_source, active_base, beat_index);
          beat_index = beat_index + 1;
          if (beat_index == HALF_BEATS) begin
            active      = 1'b0;
            halves_done = halves_done + 1;
          end
        end else if (junk_beats) begin
          cap_valid = 1'b1;
        end
      end

      if (lead_pending && lead_countdown == 0 && (phase != 2 || active)) begin
        error_count = error_count + 1;
        $display("CHECK FAILED at %0.3f ns [capture driver]: the strobe after a receive strobe missed its cycle", $realtime);
      end

      if (phase == 2 && !active && request_head != request_tail && lead_cycles == 0
          && (!lead_pending || lead_countdown == 0)) begin
        lead_pending  = 1'b0;
        tdd_tx_strobe = 1'b1;
        temp_code     = request_temp[request_head % QUEUE_DEPTH];
        active_source = request_source[request_head % QUEUE_DEPTH];
        active_base   = request_base[request_head % QUEUE_DEPTH];
        request_head  = request_head + 1;
        beat_index    = 0;

        // The last beat goes out 3 * 511 + 1 cycles after this strobe.
        if (tail_due) begin
          tail_pending   = 1'b1;
          tail_countdown = 3 * (HALF_BEATS - 1) + 1 + tail_offset;
          tail_due       = 1'b0;
        end
        if (active_source == SOURCE_NONE) begin
          halves_done = halves_done + 1;
        end else begin
          active = 1'b1;
        end
      end
    end
  end

endmodule
