module fce_cdc
  import fce_pkg::*;
(
    // main clock and reset
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    output logic                  reset_n,
    output logic                  west_reset_n,
    output logic                  east_reset_n,

    // ahb clock and reset
    input  logic                  hclk,
    input  logic                  hresetn,

    // commit from the register file
    input  logic                  commit,
    input  logic                  commit_load_head,
    input  config_t               register_config,
    input  logic [LINE_WIDTH-1:0] register_head,
    input  logic [LINE_WIDTH-1:0] register_release,
    output logic                  commit_busy,

    // status to the register file
    output logic                  status_unconfigured,
    output logic                  status_halted,
    output logic                  status_pool_stall,
    output logic                  status_idle,
    output logic                  status_clk_in_reset,
    output logic [LINE_WIDTH-1:0] status_head,
    output logic [4:0]            event_set,

    // configuration to the clk units
    output config_t               active_config,
    output logic                  config_update_request,
    input  logic                  config_update_accept,
    output logic [LINE_WIDTH-1:0] release_line,
    output logic                  head_load,
    output logic [LINE_WIDTH-1:0] head_value,
    output logic                  configured,

    // status from the clk units
    input  logic                  event_protocol,
    input  logic                  event_axi_error,
    input  logic                  event_unknown_id,
    input  logic                  event_pool_empty,
    input  logic                  halted,
    input  logic                  pool_stall,
    input  logic                  front_idle,
    input  logic                  back_idle,
    input  logic [LINE_WIDTH-1:0] head_line
);

  typedef enum logic [1:0] {
    COMMIT_WAIT,
    COMMIT_IDLE,
    COMMIT_DONE
  } commit_state_t;

  // clk reset
  fce_reset_sync reset_sync (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .reset_n      (reset_n),
      .west_reset_n (west_reset_n),
      .east_reset_n (east_reset_n)
  );

  // The hclk side's own copy of rst_n, so that it sees the clk domain enter
  // reset within the rst_n path's delay and not two hclk edges after reset_n.
  // Its release is still read from reset_n through hclk_sync, which comes
  // later because the clk domain leaves reset on its third clk edge.
  logic clk_reset_released;

  fce_reset_sync #(
      .INTERFACE_COPIES (1'b0)
  ) hclk_reset_sync (
      .clk          (hclk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .reset_n      (clk_reset_released),
      /* verilator lint_off PINCONNECTEMPTY */
      .west_reset_n (),
      .east_reset_n ()
      /* verilator lint_on PINCONNECTEMPTY */
  );

  // hclk side: holding copy of the commit
  config_t               held_config;
  logic [LINE_WIDTH-1:0] held_head;
  logic [LINE_WIDTH-1:0] held_release;
  logic                  held_load_head;

  // never reset, so a capture in flight across hresetn still reads the committed values
  always_ff @(posedge hclk)
    if (commit && hresetn) begin
      held_config <= register_config;
      held_head <= register_head;
      held_release <= register_release;
      held_load_head <= commit_load_head;
    end

  // hclk side: view of the clk side
  logic commit_active_synced;
  logic commit_acknowledge_synced;
  logic status_request_synced;
  logic event_request_synced;
  logic clk_running_synced;
  logic commit_active;
  logic commit_acknowledge;
  logic status_request;
  logic event_request;

  // kept through hresetn, because a cleared copy of the clk side would let a commit
  // overwrite the holding copy during a capture, and a false CLK_RESET would follow
  fce_sync #(
      .WIDTH (5)
  ) hclk_sync (
      .clk     (hclk),
      .reset_n (1'b1),
      .data    ({commit_active, commit_acknowledge, status_request, event_request, reset_n}),
      .synced  ({commit_active_synced, commit_acknowledge_synced, status_request_synced, event_request_synced,
                 clk_running_synced})
  );

  // either view of the clk domain's reset
  logic clk_running;
  logic event_flush;

  assign clk_running = clk_running_synced && clk_reset_released;

  // hclk side: commit request
  logic commit_request;
  logic clk_running_last;
  logic commit_retake;
  logic commit_outstanding;

  always_ff @(posedge hclk)
    if (!hresetn)
      clk_running_last <= 1'b0;
    else
      clk_running_last <= clk_running;

  // An acknowledge before the clk domain is first seen running after hresetn
  // is its power-up state and no commit.
  assign commit_outstanding = commit || commit_request || commit_retake
                            || (commit_active_synced || commit_acknowledge_synced) && !event_flush;

  // A commit outstanding while the clk domain is seen in reset is retaken with a
  // new request after two cycles of a running domain. The request stays low in
  // between, because the clk side leaves its reset waiting for a low request, so
  // that it never takes the request from before the reset.
  always_ff @(posedge hclk)
    if (!hresetn)
      commit_retake <= 1'b0;
    else if (!clk_running)
      commit_retake <= commit_outstanding;
    else if (clk_running_last)
      commit_retake <= 1'b0;

  // The request reads only the synchronized view of the reset. rst_n reaches
  // the retake without a synchronizer, so at one edge the retake can see the
  // reset and the request not, or the other way round, and the request then
  // stays until the retake has taken it. An acknowledge counts only after two
  // cycles of a running domain, because the first stage can still hold an
  // acknowledge that the reset has already cleared.
  always_ff @(posedge hclk)
    if (!hresetn)
      commit_request <= 1'b0;
    else if (commit_retake)
      commit_request <= clk_running_synced && clk_running_last;
    else if (commit && clk_running_synced)
      commit_request <= 1'b1;
    else if (commit_acknowledge_synced && clk_running_last)
      commit_request <= 1'b0;

  assign commit_busy = commit_request | commit_retake | commit_active_synced | commit_acknowledge_synced;

  // The event flush is raised by hresetn and held until the clk domain is seen
  // running, so that a clk domain whose clock started after hresetn still
  // clears its event handshake during its own reset.
  always_ff @(posedge hclk)
    if (!hresetn)
      event_flush <= 1'b1;
    else if (clk_running && clk_running_last)
      event_flush <= 1'b0;

  // clk side: view of the hclk side
  logic commit_request_synced;
  logic status_acknowledge_synced;
  logic event_acknowledge_synced;
  logic event_flush_synced;
  logic hclk_running_synced;
  logic status_acknowledge;
  logic event_acknowledge;

  // kept through rst_n, so a report never starts against a stale acknowledge
  fce_sync #(
      .WIDTH (5)
  ) clk_sync (
      .clk     (clk),
      .reset_n (1'b1),
      .data    ({commit_request, status_acknowledge, event_acknowledge, event_flush, hresetn}),
      .synced  ({commit_request_synced, status_acknowledge_synced, event_acknowledge_synced, event_flush_synced,
                 hclk_running_synced})
  );

  // clk side: commit capture
  commit_state_t         commit_state;
  logic                  capture_commit;
  logic                  pending_valid;
  logic                  pending_load_head;
  config_t               pending_config;
  logic                  update;

  // the acknowledge never waits for a tile boundary, so a release-only commit ends a pool stall
  assign capture_commit = commit_state == COMMIT_IDLE && commit_request_synced && hclk_running_synced;
  assign update = pending_valid && config_update_accept;

  always_ff @(posedge clk)
    if (!reset_n) begin
      commit_state <= COMMIT_WAIT;
      release_line <= '0;
      pending_valid <= 1'b0;
      pending_load_head <= 1'b0;
      configured <= 1'b0;
    end else begin
      if (capture_commit) begin
        commit_state <= COMMIT_DONE;
        release_line <= held_release;
      end else if (commit_state == COMMIT_DONE && !commit_request_synced) begin
        commit_state <= COMMIT_IDLE;
      end else if (commit_state == COMMIT_WAIT && !commit_request_synced && hclk_running_synced) begin
        commit_state <= COMMIT_IDLE;
      end

      if (capture_commit)
        pending_valid <= 1'b1;
      else if (update)
        pending_valid <= 1'b0;

      // a load of the head stays pending until a tile boundary applies it
      if (capture_commit)
        pending_load_head <= held_load_head | (pending_load_head & !update);
      else if (update)
        pending_load_head <= 1'b0;

      if (update && pending_load_head)
        configured <= 1'b1;
    end

  always_ff @(posedge clk)
    if (capture_commit)
      pending_config <= held_config;

  always_ff @(posedge clk)
    if (!reset_n)
      head_value <= '0;
    else if (capture_commit && held_load_head)
      head_value <= held_head;

  // pool fields reset so the allocator's compares are known before the first commit
  surface_t [3:0]        active_surface;
  logic [LINE_WIDTH-1:0] active_pool_base;
  logic [LINE_WIDTH-1:0] active_pool_size;

  always_ff @(posedge clk)
    if (!reset_n) begin
      active_pool_base <= '0;
      active_pool_size <= '0;
    end else if (update) begin
      active_pool_base <= pending_config.pool_base;
      active_pool_size <= pending_config.pool_size;
    end

  always_ff @(posedge clk)
    if (update)
      active_surface <= pending_config.surface;

  assign active_config = {active_surface, active_pool_base, active_pool_size};
  assign config_update_request = pending_valid;
  assign head_load = update && pending_load_head;

  // active covers the whole capture, so the holding copy stays put until it is taken even after hresetn
  assign commit_active = commit_state == COMMIT_DONE;
  assign commit_acknowledge = commit_state == COMMIT_DONE;

  // clk side: status report
  logic                  held_halted;
  logic                  held_pool_stall;
  logic                  held_idle;
  logic                  held_unconfigured;
  logic [LINE_WIDTH-1:0] held_head_line;
  logic                  report;

  assign report = !status_request && !status_acknowledge_synced;

  always_ff @(posedge clk)
    if (!reset_n)
      status_request <= 1'b0;
    else if (report)
      status_request <= 1'b1;
    else if (status_acknowledge_synced)
      status_request <= 1'b0;

  // no reset, so the values stay stable for a capture that overlaps rst_n
  always_ff @(posedge clk)
    if (reset_n && report) begin
      held_halted <= halted;
      held_pool_stall <= pool_stall;
      held_idle <= front_idle && back_idle;
      held_unconfigured <= !configured;
      held_head_line <= head_line;
    end

  // clk side: event report
  logic [3:0] new_events;
  logic [3:0] pending_events;
  logic [3:0] held_events;
  logic       event_report;
  logic       event_clear;

  assign new_events = {event_pool_empty, event_unknown_id, event_axi_error, event_protocol};
  assign event_report = !event_request && !event_acknowledge_synced && |(pending_events | new_events);

  // Only both resets together clear this handshake, so events raised up to the
  // first edge of an rst_n are still reported, once, and a report in flight
  // completes across either reset alone.
  assign event_clear = !reset_n && (!hclk_running_synced || event_flush_synced);

  always_ff @(posedge clk)
    if (event_clear) begin
      event_request <= 1'b0;
      pending_events <= '0;
    end else if (event_report) begin
      event_request <= 1'b1;
      pending_events <= '0;
    end else begin
      pending_events <= pending_events | new_events;
      if (event_acknowledge_synced)
        event_request <= 1'b0;
    end

  always_ff @(posedge clk)
    if (event_report)
      held_events <= pending_events | new_events;

  // hclk side: status capture
  logic capture;
  logic event_capture;

  assign capture = status_request_synced && !status_acknowledge && clk_running;
  assign event_capture = event_request_synced && !event_acknowledge && hresetn && !event_flush;
  assign status_clk_in_reset = !clk_running;

  // No reset, so a report taken before hresetn is not taken again. A power-up
  // value clears once the request is seen low, and no report is taken before.
  always_ff @(posedge hclk)
    if (event_capture)
      event_acknowledge <= 1'b1;
    else if (!event_request_synced)
      event_acknowledge <= 1'b0;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      status_acknowledge <= 1'b0;
      status_unconfigured <= 1'b0;
      status_halted <= 1'b0;
      status_pool_stall <= 1'b0;
      status_idle <= 1'b0;
      status_head <= '0;
      event_set <= '0;
    end else begin
      if (capture)
        status_acknowledge <= 1'b1;
      else if (!status_request_synced)
        status_acknowledge <= 1'b0;

      // while the clk domain is in reset its status is its reset state
      if (!clk_running) begin
        status_unconfigured <= 1'b1;
        status_halted <= 1'b0;
        status_pool_stall <= 1'b0;
        status_idle <= 1'b1;
      end else if (capture) begin
        status_unconfigured <= held_unconfigured;
        status_halted <= held_halted;
        status_pool_stall <= held_pool_stall;
        status_idle <= held_idle;
      end

      // the head of an unconfigured domain is its reset value, so HEAD keeps the last configured one
      if (capture && !held_unconfigured)
        status_head <= held_head_line;

      event_set <= {!clk_running, event_capture ? held_events : 4'd0};
    end

endmodule
