// Traffic counters

module rqn_counters
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic rst_pipe_n,
  input  logic [LINKS-1:0] link_valid,
  input  logic [VAULT_GROUPS-1:0] delivered,
  input  logic [VAULT_GROUPS-1:0][6:0] rob_count,
  input  logic [4:0] read_index,
  output logic [31:0] read_data,
  input  logic peak_clear
);

  logic rst_local_n;
  logic [LINKS-1:0] link_accepted;
  logic [LINKS-1:0][31:0] link_count;
  logic [VAULT_GROUPS-1:0][31:0] vg_count;
  logic [VAULT_GROUPS-1:0][6:0] rob_peak;

  // Register the reset once for the counters
  always_ff @(posedge clk) begin
    rst_local_n <= rst_pipe_n;
  end

  // Sample the link valids under the same reset as the ingress FIFOs, so that
  // exactly the flits that the FIFOs accept are counted
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      link_accepted <= '0;
    end else begin
      link_accepted <= link_valid;
    end
  end

  // Count accepted and delivered requests
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      link_count <= '0;
      vg_count <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (link_accepted[link]) begin
          link_count[link] <= link_count[link] + 32'd1;
        end
      end
      for (int group = 0; group < VAULT_GROUPS; group++) begin
        if (delivered[group]) begin
          vg_count[group] <= vg_count[group] + 32'd1;
        end
      end
    end
  end

  // Track the peak reorder-buffer occupancy, cleared on request
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rob_peak <= '0;
    end else begin
      for (int group = 0; group < VAULT_GROUPS; group++) begin
        if (peak_clear && (read_index[2:0] == 3'(group))) begin
          rob_peak[group] <= '0;
        end else if (rob_count[group] > rob_peak[group]) begin
          rob_peak[group] <= rob_count[group];
        end
      end
    end
  end

  // Select one counter for a read: links 0 to 15, then outputs, then peaks
  always_comb begin
    if (!read_index[4]) begin
      read_data = link_count[read_index[3:0]];
    end else if (!read_index[3]) begin
      read_data = vg_count[read_index[2:0]];
    end else begin
      read_data = {25'd0, rob_peak[read_index[2:0]]};
    end
  end

endmodule
