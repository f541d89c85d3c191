// AHB-Lite register slave

module rqn_ahb_regs
  import rqn_pkg::*;
(
  input  logic hclk,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic [31:0] hash_seed,
  output logic [7:0] path_mask,
  output logic [2:0] mid_credits,
  output logic [2:0] rob_credits,
  output logic config_written,
  input  logic core_in_reset,
  input  logic config_pending,
  output logic counter_wait,
  output logic counter_clear,
  output logic [4:0] counter_index,
  input  logic counter_done,
  input  logic [31:0] counter_data
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_HASH_SEED = 6'd1;
  localparam logic [5:0] WORD_PATH_MASK = 6'd2;
  localparam logic [5:0] WORD_CREDIT_LIMITS = 6'd3;
  localparam logic [5:0] WORD_STATUS = 6'd4;

  state_t state;
  logic accept;
  logic aligned;
  logic low_page;
  logic core_access;
  logic data_write;
  logic data_low_page;
  logic [5:0] data_word;
  logic data_counter;
  logic register_write;

  // Decode the address phase
  assign accept = ahb_hsel && ahb_hready && ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11));
  assign aligned = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign low_page = (ahb_haddr[11:8] == 4'd0);

  // Counter reads and ROB_PEAK writes go to the core
  always_comb begin
    core_access = 1'b0;
    if (low_page && (ahb_haddr[7:6] == 2'b01) && !ahb_hwrite) begin
      core_access = 1'b1;
    end
    if (low_page && (ahb_haddr[7:5] == 3'b100) && !ahb_hwrite) begin
      core_access = 1'b1;
    end
    if (low_page && (ahb_haddr[7:5] == 3'b101)) begin
      core_access = 1'b1;
    end
  end

  // Transfer state
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (counter_done) begin
            state <= ACCESS;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (!accept) begin
            state <= IDLE;
          end else if (!aligned) begin
            state <= ERROR_FIRST;
          end else if (core_access && core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (core_access) begin
            state <= WAIT;
          end else begin
            state <= ACCESS;
          end
        end
      endcase
    end
  end

  // Keep the address of the data phase
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      data_write <= 1'b0;
      data_low_page <= 1'b0;
      data_word <= '0;
    end else if (accept && ahb_hreadyout) begin
      data_write <= ahb_hwrite;
      data_low_page <= low_page;
      data_word <= ahb_haddr[7:2];
    end
  end

  assign ahb_hreadyout = (state != WAIT) && (state != ERROR_FIRST);
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

  // Configuration registers, written at the end of the data phase
  assign register_write = (state == ACCESS) && data_write && data_low_page;
  assign config_written = register_write && (data_word >= WORD_HASH_SEED) && (data_word <= WORD_CREDIT_LIMITS);

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      hash_seed <= '0;
      path_mask <= '0;
      mid_credits <= 3'(MID_BUFFER_DEPTH);
      rob_credits <= 3'(ROB_CREDITS_MAX);
    end else if (register_write) begin
      case (data_word)
        WORD_HASH_SEED: begin
          hash_seed <= ahb_hwdata;
        end
        WORD_PATH_MASK: begin
          path_mask <= ahb_hwdata[7:0];
        end
        WORD_CREDIT_LIMITS: begin
          mid_credits <= ahb_hwdata[2:0];
          rob_credits <= ahb_hwdata[10:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Counter request for the core side
  assign counter_wait = (state == WAIT);
  assign counter_clear = data_write;
  assign counter_index = {data_word[5], data_word[3:0]};

  // Read data
  assign data_counter = data_low_page && (data_word >= 6'd16) && (data_word <= 6'd47);

  always_comb begin
    ahb_hrdata = '0;
    if (data_counter) begin
      ahb_hrdata = counter_data;
    end else if (data_low_page) begin
      case (data_word)
        WORD_ID: begin
          ahb_hrdata = {DESIGN_ID, REVISION, 4'(MID_BUFFER_DEPTH)};
        end
        WORD_HASH_SEED: begin
          ahb_hrdata = hash_seed;
        end
        WORD_PATH_MASK: begin
          ahb_hrdata = {24'd0, path_mask};
        end
        WORD_CREDIT_LIMITS: begin
          ahb_hrdata = {21'd0, rob_credits, 5'd0, mid_credits};
        end
        WORD_STATUS: begin
          ahb_hrdata = {30'd0, config_pending, core_in_reset};
        end
        default: begin
        end
      endcase
    end
  end

endmodule
