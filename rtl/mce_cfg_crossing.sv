module mce_cfg_crossing (
  input  logic         cfg_clk,
  input  logic         cfg_reset,
  input  logic         test_enable,
  input  logic [279:0] config_word,
  input  logic         write_commit,
  input  logic         restart_command,
  input  logic         clear_command,
  output logic [53:0]  status_word,
  output logic [282:0] config_held,
  output logic         config_request,
  input  logic         config_acknowledge,
  input  logic         core_running,
  input  logic [53:0]  status_held,
  input  logic         status_request,
  output logic         status_acknowledge
);

  logic       acknowledge_sync;
  logic       running_sync;
  logic       status_request_sync;
  logic [3:0] settle_count;
  logic       dirty;
  logic       restart_pending;
  logic       clear_pending;
  logic       send;
  logic       held_clock;
  logic       status_clear;
  logic       status_load;
  logic       status_clock;

  mce_sync acknowledge_synchronizer (
    .clk(cfg_clk),
    .d(config_acknowledge),
    .q(acknowledge_sync)
  );

  mce_sync running_synchronizer (
    .clk(cfg_clk),
    .d(core_running),
    .q(running_sync)
  );

  mce_sync status_synchronizer (
    .clk(cfg_clk),
    .d(status_request),
    .q(status_request_sync)
  );

  // after a reset, sends wait eight cycles so that the core's acknowledge of the request
  // falling to zero has come back
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      settle_count <= 4'd0;
    end else if (!settle_count[3]) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // send when idle, dirty and the core runs
  assign send = dirty & running_sync & settle_count[3] & (config_request == acknowledge_sync);

  // a clear_status is dropped while the core is not seen running, so that one written during a core
  // reset never erases later breaks. a break sampled before the flag is seen then stays set too.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      dirty <= 1'b1;
      restart_pending <= 1'b0;
      clear_pending <= 1'b0;
      config_request <= 1'b0;
    end else begin
      dirty <= write_commit | ~running_sync | (dirty & ~send);
      restart_pending <= restart_command | (restart_pending & ~send);
      clear_pending <= (clear_command | (clear_pending & ~send)) & running_sync;
      config_request <= config_request ^ send;
    end
  end

  // the held word has no reset and its gate no reset term, because it must stay stable while
  // the core may sample it. the top bit is the new request level, so the core can tell a send
  // from the request falling to zero at a reset.
  mce_clock_gate held_gate (
    .clk(cfg_clk),
    .enable(send),
    .test_enable(test_enable),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    config_held <= {~config_request, clear_pending, restart_pending, config_word};
  end

  // status receive. the acknowledge follows the request even in reset, so the core never waits on it.
  always_ff @(posedge cfg_clk) begin
    status_acknowledge <= status_request_sync;
  end

  // core bits survive a configuration reset and read as zero while the core is in reset
  assign status_clear = ~running_sync;
  assign status_load = status_request_sync ^ status_acknowledge;

  mce_clock_gate status_gate (
    .clk(cfg_clk),
    .enable(status_load | status_clear),
    .test_enable(test_enable),
    .gated_clk(status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (status_clear) begin
      status_word <= 54'b0;
    end else begin
      status_word <= status_held;
    end
  end

endmodule
