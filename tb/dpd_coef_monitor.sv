// ============================================================================
// dpd_coef_monitor.sv: coefficient bus protocol checks and set capture
// ============================================================================

`timescale 1ns/1ps

module dpd_coef_monitor (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         enable,
  input  logic         coef_valid,
  input  logic [2:0]   coef_beat,
  input  logic [143:0] coef_data,
  input  logic         coef_commit
);

  localparam int MAX_SETS = 256;

  // A core reset reaches the port registers through the two synchronizer
  // stages and one register stage, so the outputs may still move for three
  // edges after rst_core_n falls.
  localparam int RESET_GRACE = 3;

  logic [35:0] sets [MAX_SETS][32];
  longint      set_cycle [MAX_SETS];
  int          sets_received;
  int          sets_dropped;
  int          error_count;
  int          reset_cycles;
  bit          reset_acted;
  int          next_beat;
  bit          commit_due;
  logic [35:0] partial [32];
  longint      cycle;

  initial begin
    sets_received = 0;
    sets_dropped  = 0;
    error_count   = 0;
    reset_cycles  = 0;
    reset_acted   = 1'b0;
    next_beat     = 0;
    commit_due    = 1'b0;
    cycle         = 0;
  end

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 20) begin
      $display("CHECK FAILED at %0.3f ns [coefficient bus]: %s", $realtime, message);
    end
  endtask

  function automatic logic [35:0] coefficient(input int set_index, input int term);
    return sets[set_index % MAX_SETS][term];
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;

    if (!rst_core_n) begin
      reset_cycles = reset_cycles + 1;
    end else begin
      reset_cycles = 0;
    end

    if (reset_cycles > RESET_GRACE) begin
      reset_acted = 1'b1;
    end

    // Nothing is judged before the first reset has acted
    if (!enable || !reset_acted) begin
      next_beat  = 0;
      commit_due = 1'b0;
    end else if (reset_cycles > RESET_GRACE) begin

      // Quiet in reset
      assert (!coef_valid && !coef_commit)
        else fail($sformatf("coef_valid %0d coef_commit %0d while the core is in reset", coef_valid, coef_commit));
      next_beat  = 0;
      commit_due = 1'b0;

    end else if (reset_cycles > 0) begin

      // A set cut short by the reset is dropped
      if (coef_valid && coef_beat == 3'(next_beat) && !commit_due) begin
        partial[4 * next_beat + 0] = coef_data[35:0];
        partial[4 * next_beat + 1] = coef_data[71:36];
        partial[4 * next_beat + 2] = coef_data[107:72];
        partial[4 * next_beat + 3] = coef_data[143:108];
        next_beat = (next_beat + 1) % 8;
      end else begin
        if (next_beat != 0 || commit_due) begin
          sets_dropped = sets_dropped + 1;
        end
        assert (!coef_commit || commit_due)
          else fail("coef_commit without a complete set during reset entry");
        next_beat  = 0;
        commit_due = 1'b0;
      end

    end else begin

      // Commit right after beat 7
      if (commit_due) begin
        assert (coef_commit && !coef_valid)
          else fail($sformatf("cycle after beat 7 has coef_commit %0d coef_valid %0d, expected 1 0",
                              coef_commit, coef_valid));
        if (coef_commit) begin
          for (int term = 0; term < 32; term++) begin
            sets[sets_received % MAX_SETS][term] = partial[term];
          end
          set_cycle[sets_received % MAX_SETS] = cycle;
          sets_received = sets_received + 1;
        end
        commit_due = 1'b0;
        next_beat  = 0;
      end else begin
        assert (!coef_commit)
          else fail("coef_commit high without a set");

        // Eight beats on consecutive cycles
        if (next_beat != 0) begin
          assert (coef_valid && coef_beat == 3'(next_beat))
            else fail($sformatf("set broken after beat %0d: coef_valid %0d coef_beat %0d",
                                next_beat - 1, coef_valid, coef_beat));
        end else if (coef_valid) begin
          assert (coef_beat == 3'd0)
            else fail($sformatf("set starts with beat %0d", coef_beat));
        end

        if (coef_valid && coef_beat == 3'(next_beat)) begin
          partial[4 * next_beat + 0] = coef_data[35:0];
          partial[4 * next_beat + 1] = coef_data[71:36];
          partial[4 * next_beat + 2] = coef_data[107:72];
          partial[4 * next_beat + 3] = coef_data[143:108];
          if (next_beat == 7) begin
            commit_due = 1'b1;
            next_beat  = 0;
          end else begin
            next_beat = next_beat + 1;
          end
        end else begin
          next_beat = 0;
        end
      end
    end
  end

endmodule
