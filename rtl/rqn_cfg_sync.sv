// Configuration mailbox and counter-read handshake

module rqn_cfg_sync
  import rqn_pkg::*;
(
  input  logic hclk,
  input  logic ahb_rst_n,
  input  logic [31:0] hash_seed,
  input  logic [7:0] path_mask,
  input  logic [2:0] mid_credits,
  input  logic [2:0] rob_credits,
  input  logic config_written,
  output logic core_in_reset,
  output logic config_pending,
  input  logic counter_wait,
  input  logic counter_clear,
  input  logic [4:0] counter_index,
  output logic counter_done,
  output logic [31:0] counter_data,

  input  logic clk,
  input  logic rst_pipe_n,
  output logic [31:0] cfg_hash_seed,
  output logic [7:0] cfg_path_mask,
  output logic [2:0] cfg_mid_credits,
  output logic [2:0] cfg_rob_credits,
  output logic cfg_valid,
  output logic [4:0] read_index,
  input  logic [31:0] read_data,
  output logic peak_clear
);

  localparam int HOLDING_W = 32 + 8 + 3 + 3;

  logic rst_local_n;
  logic core_running;
  logic mailbox_request;
  logic mailbox_ack;
  logic mailbox_ack_seen;
  logic mailbox_request_seen;
  logic mailbox_start;
  logic mailbox_capture;
  logic [HOLDING_W-1:0] mailbox_holding;
  logic holding_fresh;
  logic config_applied;
  logic config_event;
  logic [31:0] seed_held;
  logic [7:0] mask_held;
  logic [2:0] mid_held;
  logic [2:0] rob_held;
  logic counter_request;
  logic counter_ack;
  logic counter_ack_seen;
  logic counter_request_seen;
  logic counter_start;
  logic counter_execute;
  logic counter_clear_held;
  logic [4:0] counter_index_held;
  logic [31:0] counter_result;

  // Limit a credit count to 1 up to its maximum
  function automatic logic [2:0] clamp(input logic [2:0] value, input logic [2:0] maximum);
    if (value == 3'd0) begin
      return 3'd1;
    end else if (value > maximum) begin
      return maximum;
    end else begin
      return value;
    end
  endfunction

  // Core reset state on hclk
  rqn_sync_2ff u_core_reset_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(rst_local_n),
    .sync_out(core_running)
  );

  assign core_in_reset = !core_running;

  // Mailbox, AHB side. A new transfer starts whenever the last one has been
  // acknowledged, and the holding register changes only then.
  rqn_sync_2ff u_mailbox_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(mailbox_ack),
    .sync_out(mailbox_ack_seen)
  );

  assign mailbox_start = ahb_rst_n && (mailbox_request == mailbox_ack_seen);

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      mailbox_request <= 1'b0;
    end else if (mailbox_start) begin
      mailbox_request <= !mailbox_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (mailbox_start) begin
      mailbox_holding <= {hash_seed, path_mask, mid_credits, rob_credits};
    end
  end

  // Pending configuration. A transfer is fresh when no write and no core
  // reset came after its holding register was loaded; the configuration is
  // applied once a fresh transfer has been acknowledged.
  assign config_event = config_written || core_in_reset;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      holding_fresh <= 1'b0;
      config_applied <= 1'b0;
    end else if (mailbox_start) begin
      holding_fresh <= !config_event;
      config_applied <= holding_fresh && !config_event;
    end else if (config_event) begin
      holding_fresh <= 1'b0;
      config_applied <= 1'b0;
    end
  end

  assign config_pending = !config_applied;

  // Counter read, AHB side. A four-phase handshake: the request stays high
  // until the acknowledge is seen, and a new one waits for the acknowledge to
  // fall. A reset of either side only lowers a level, so no stale request is
  // ever taken for a new one.
  rqn_sync_2ff u_counter_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(counter_ack),
    .sync_out(counter_ack_seen)
  );

  assign counter_start = counter_wait && !counter_request && !counter_ack_seen && !core_in_reset;
  assign counter_done = counter_wait && counter_request && counter_ack_seen && !core_in_reset;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      counter_request <= 1'b0;
    end else begin
      counter_request <= counter_wait && !counter_ack_seen && !core_in_reset;
    end
  end

  always_ff @(posedge hclk) begin
    if (counter_start) begin
      counter_clear_held <= counter_clear;
      counter_index_held <= counter_index;
    end
  end

  always_ff @(posedge hclk) begin
    if (counter_done) begin
      counter_data <= counter_result;
    end
  end

  // Register the reset once for the core side
  always_ff @(posedge clk) begin
    rst_local_n <= rst_pipe_n;
  end

  // Mailbox, core side
  rqn_sync_2ff u_mailbox_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(mailbox_request),
    .sync_out(mailbox_request_seen)
  );

  assign mailbox_capture = (mailbox_request_seen != mailbox_ack);
  assign {seed_held, mask_held, mid_held, rob_held} = mailbox_holding;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      mailbox_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_hash_seed <= '0;
      cfg_path_mask <= '0;
      cfg_mid_credits <= 3'(MID_BUFFER_DEPTH);
      cfg_rob_credits <= 3'(ROB_CREDITS_MAX);
    end else if (mailbox_capture) begin
      mailbox_ack <= mailbox_request_seen;
      cfg_valid <= 1'b1;
      cfg_hash_seed <= seed_held;
      cfg_path_mask <= mask_held;
      cfg_mid_credits <= clamp(mid_held, 3'(MID_BUFFER_DEPTH));
      cfg_rob_credits <= clamp(rob_held, 3'(ROB_CREDITS_MAX));
    end
  end

  // Counter read, core side
  rqn_sync_2ff u_counter_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(counter_request),
    .sync_out(counter_request_seen)
  );

  assign counter_execute = rst_local_n && counter_request_seen && !counter_ack;
  assign read_index = counter_index_held;
  assign peak_clear = counter_execute && counter_clear_held;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      counter_ack <= 1'b0;
    end else begin
      counter_ack <= counter_request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_execute) begin
      counter_result <= read_data;
    end
  end

endmodule
