module mce_pilot_capture (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        config_received,
  input  logic [63:0] in_word,
  input  logic        in_win_open,
  input  logic [4:0]  in_win_offset,
  input  logic        in_win_pilot,
  input  logic        in_win_last,
  input  logic        restart_apply,
  input  logic        swap,
  output logic        apply_stream,
  output logic        st_pilot_in_lock,
  output logic        st_unpaired,
  output logic        refresh_start,
  output logic [1:0]  pair_count,
  output logic        pilot_write_enable,
  output logic [5:0]  pilot_write_address,
  output logic [63:0] pilot_write_data
);

  typedef enum logic [2:0] {
    UNLOCKED,
    X_BLOCK,
    AWAIT_Y,
    Y_BLOCK,
    REFRESH
  } capture_state_t;

  capture_state_t state;

  logic pilot_opening;
  logic released;
  logic accept_x;
  logic accept_y;
  logic capture_x;
  logic capture_y;

  // window decisions
  assign pilot_opening = in_win_open & in_win_pilot;

  // the lock ends at the swap itself, so a pilot window opening in the swap cycle is an X window
  assign released = (state == UNLOCKED) | ((state == REFRESH) & swap);

  assign accept_x = pilot_opening & config_received & released;
  assign accept_y = pilot_opening & (state == AWAIT_Y);
  assign capture_x = accept_x | (state == X_BLOCK);
  assign capture_y = accept_y | (state == Y_BLOCK);

  assign apply_stream = accept_x;
  assign st_unpaired = in_win_open & ~in_win_pilot & (state == AWAIT_Y);
  assign st_pilot_in_lock = pilot_opening & (state == REFRESH) & ~swap;
  assign refresh_start = (state == Y_BLOCK) & in_win_last;

  // capture state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= UNLOCKED;
    end else begin
      case (state)
        UNLOCKED: begin
          if (accept_x) begin
            state <= X_BLOCK;
          end
        end
        X_BLOCK: begin
          if (in_win_last) begin
            state <= AWAIT_Y;
          end
        end
        AWAIT_Y: begin
          if (accept_y) begin
            state <= Y_BLOCK;
          end else if (in_win_open) begin
            state <= UNLOCKED;
          end
        end
        Y_BLOCK: begin
          if (in_win_last) begin
            state <= REFRESH;
          end
        end
        REFRESH: begin
          if (accept_x) begin
            state <= X_BLOCK;
          end else if (swap) begin
            state <= UNLOCKED;
          end
        end
        default: begin
          state <= UNLOCKED;
        end
      endcase
    end
  end

  // pairs since reset or restart, saturating at 3
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_count <= 2'd0;
    end else if (restart_apply) begin
      pair_count <= 2'd0;
    end else if (refresh_start && pair_count != 2'd3) begin
      pair_count <= pair_count + 2'd1;
    end
  end

  // pilot write pipeline
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pilot_write_enable <= 1'b0;
    end else begin
      pilot_write_enable <= capture_x | capture_y;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_x || capture_y) begin
      pilot_write_address <= {capture_y, in_win_offset};
      pilot_write_data <= in_word;
    end
  end

endmodule
