module mce_core_config (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic [282:0] config_held,
  input  logic         config_request,
  output logic         config_acknowledge,
  output logic         core_running,
  output logic [53:0]  status_held,
  output logic         status_request,
  input  logic         status_acknowledge,
  input  logic         apply_stream,
  input  logic         apply_output,
  input  logic [15:0]  in_win_number,
  input  logic [15:0]  out_win_number,
  input  logic         st_gap,
  input  logic         st_early,
  input  logic         st_outside,
  input  logic         st_pilot_in_lock,
  input  logic         st_unpaired,
  input  logic         swap,
  output logic         config_received,
  output logic [3:0]   active_k,
  output logic [15:0]  active_floor,
  output logic [127:0] active_pattern_x,
  output logic [127:0] active_pattern_y,
  output logic         restart_apply,
  output logic [2:0]   shadow_scale,
  output logic         shadow_bypass
);

  localparam logic [282:0] SHADOW_RESET = {3'b000, 256'b0, 16'd16, 1'b0, 3'd6, 4'd4};

  logic         request_sync;
  logic         word_load;
  logic         word_loaded;
  logic         word_valid;
  logic         shadow_clock;
  logic [282:0] shadow;
  logic         active_clock;
  logic [5:0]   release_count;
  logic         restart_pending;
  logic         restart_new;
  logic         status_clear;
  logic [4:0]   sticky;
  logic [15:0]  refresh_count;
  logic         stream_new;
  logic         output_new;
  logic [15:0]  applied_stream;
  logic [15:0]  applied_output;
  logic         status_acknowledge_sync;
  logic         status_send;
  logic         status_clock;

  // running flag, low for 32 cycles after each reset. the configuration side sees the low pulse,
  // and its acknowledge of the status request falling to zero has settled before the next send.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_count <= 6'd0;
    end else if (!release_count[5]) begin
      release_count <= release_count + 6'd1;
    end
  end

  assign core_running = release_count[5];

  // configuration receive. the acknowledge follows the request even while the core is not
  // running, and nothing is loaded then.
  mce_sync request_synchronizer (
    .clk(clk),
    .d(config_request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    config_acknowledge <= request_sync;
  end

  assign word_load = (request_sync ^ config_acknowledge) & core_running;

  mce_clock_gate shadow_gate (
    .clk(clk),
    .enable(word_load | core_reset),
    .test_enable(test_enable),
    .gated_clk(shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (core_reset) begin
      shadow <= SHADOW_RESET;
    end else begin
      shadow <= config_held;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_loaded <= 1'b0;
    end else begin
      word_loaded <= word_load;
    end
  end

  // a word whose tag differs from the request level was seen only because the request fell to
  // zero at a configuration reset. its fields repeat the last word and its commands are dropped.
  assign word_valid = word_loaded & (shadow[282] == config_acknowledge);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_received <= 1'b0;
    end else if (word_valid) begin
      config_received <= 1'b1;
    end
  end

  assign shadow_scale = shadow[6:4];
  assign shadow_bypass = shadow[7];

  // stream group
  mce_clock_gate active_gate (
    .clk(clk),
    .enable(apply_stream | core_reset),
    .test_enable(test_enable),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (core_reset) begin
      active_k <= SHADOW_RESET[3:0];
      active_floor <= SHADOW_RESET[23:8];
      active_pattern_x <= SHADOW_RESET[151:24];
      active_pattern_y <= SHADOW_RESET[279:152];
    end else begin
      active_k <= shadow[3:0];
      active_floor <= shadow[23:8];
      active_pattern_x <= shadow[151:24];
      active_pattern_y <= shadow[279:152];
    end
  end

  // restart pending
  assign restart_new = word_valid & shadow[280];
  assign restart_apply = apply_stream & (restart_pending | restart_new);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= (restart_pending | restart_new) & ~apply_stream;
    end
  end

  // sticky status, an event in the cycle of a clear stays set
  assign status_clear = word_valid & shadow[281];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sticky <= 5'b0;
    end else begin
      sticky <= (sticky & {5{~status_clear}}) | {st_unpaired, st_pilot_in_lock, st_outside, st_early, st_gap};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh_count <= 16'd0;
    end else if (swap) begin
      refresh_count <= refresh_count + 16'd1;
    end
  end

  // window numbers where the last word took effect
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_new <= 1'b0;
      output_new <= 1'b0;
    end else begin
      stream_new <= (stream_new | word_valid) & ~apply_stream;
      output_new <= (output_new | word_valid) & ~apply_output;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      applied_stream <= 16'd0;
    end else if (apply_stream && (stream_new || word_valid)) begin
      applied_stream <= in_win_number;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      applied_output <= 16'd0;
    end else if (apply_output && (output_new || word_valid)) begin
      applied_output <= out_win_number;
    end
  end

  // status send, repeated at every acknowledge. the word has no reset and changes only at a send.
  mce_sync status_synchronizer (
    .clk(clk),
    .d(status_acknowledge),
    .q(status_acknowledge_sync)
  );

  assign status_send = core_running & (status_request == status_acknowledge_sync);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else begin
      status_request <= status_request ^ status_send;
    end
  end

  mce_clock_gate status_gate (
    .clk(clk),
    .enable(status_send),
    .test_enable(test_enable),
    .gated_clk(status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_held <= {applied_output, applied_stream, refresh_count, config_received, sticky};
  end

endmodule
