module cpr_config
  import cpr_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,

  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  input  logic        sync_in,
  input  logic [1:0]  cfg_id,
  input  logic        draining,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  output logic        sync_out,

  output logic        enable,
  output logic        enable_commit,
  output logic        restart_commit,
  output logic        freq_hold,
  output logic [KP_SEL_BITS-1:0] kp_sel_next,
  output logic [KI_SEL_BITS-1:0] ki_sel_next,
  output logic [KI_SEL_BITS-1:0] ki_sel,
  output logic [11:0] spacing
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_LOOP_GAIN = 8'h01;
  localparam logic [7:0] ADDRESS_SEARCH_SPACING = 8'h02;
  localparam logic [7:0] ADDRESS_RESTART = 8'h03;
  localparam logic [2:0] PACKET_BYTES = 3'd4;
  localparam logic [2:0] COUNT_OVERRUN = 3'd5;

  // south port strip
  logic       stream_valid;
  logic [7:0] stream_data;
  logic       sync_q;

  always_ff @(posedge core_clk) begin
    stream_valid <= cfg_in_valid;
    stream_data <= cfg_in_data;
    sync_q <= sync_in;
  end

  // north port strip
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= 8'd0;
      sync_out <= 1'b0;
    end else begin
      cfg_out_valid <= stream_valid;
      cfg_out_data <= stream_valid ? stream_data : 8'd0;
      sync_out <= sync_q;
    end
  end

  // packet framing
  logic [2:0] byte_count;
  logic       header_broadcast;
  logic [1:0] header_id;
  logic [7:0] address;
  logic [3:0] data_high;
  logic [7:0] data_low;

  // a run that is still going on when the reset ends is counted as too long
  always_ff @(posedge core_clk) begin
    if (!stream_valid) begin
      byte_count <= 3'd0;
    end else if (rst) begin
      byte_count <= COUNT_OVERRUN;
    end else if (byte_count != COUNT_OVERRUN) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stream_valid) begin
      case (byte_count)
        3'd0: begin
          header_broadcast <= stream_data[7];
          header_id <= stream_data[1:0];
        end
        3'd1: begin
          address <= stream_data;
        end
        3'd2: begin
          data_high <= stream_data[3:0];
        end
        3'd3: begin
          data_low <= stream_data;
        end
        default: begin
        end
      endcase
    end
  end

  // packet decode
  logic packet_taken;
  logic write_ctrl;
  logic write_loop_gain;
  logic write_search_spacing;
  logic write_restart;

  assign packet_taken = !rst && !stream_valid && byte_count == PACKET_BYTES && (header_broadcast || header_id == cfg_id);
  assign write_ctrl = packet_taken && address == ADDRESS_CTRL;
  assign write_loop_gain = packet_taken && address == ADDRESS_LOOP_GAIN;
  assign write_search_spacing = packet_taken && address == ADDRESS_SEARCH_SPACING;
  assign write_restart = packet_taken && address == ADDRESS_RESTART;

  // shadow registers
  logic        shadow_enable;
  logic        shadow_freq_hold;
  logic [KP_SEL_BITS-1:0] shadow_kp_sel;
  logic [KI_SEL_BITS-1:0] shadow_ki_sel;
  logic [11:0] shadow_spacing;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      shadow_enable <= 1'b1;
      shadow_freq_hold <= 1'b0;
      shadow_kp_sel <= KP_SEL_RESET;
      shadow_ki_sel <= KI_SEL_RESET;
      shadow_spacing <= SPACING_RESET;
    end else begin
      if (write_ctrl) begin
        shadow_enable <= data_low[0];
        shadow_freq_hold <= data_low[1];
      end
      if (write_loop_gain) begin
        shadow_kp_sel <= data_low[KP_SEL_BITS-1:0];
        shadow_ki_sel <= data_high[KI_SEL_BITS-1:0];
      end
      if (write_search_spacing) begin
        shadow_spacing <= {data_high, data_low};
      end
    end
  end

  // commit strobe
  // the sync commits one edge after the south register, when a packet that its
  // own cycle completed has reached the shadow registers
  logic sync_commit;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sync_commit <= 1'b0;
    end else begin
      sync_commit <= sync_q;
    end
  end

  // restart request
  // the commit clears the armed restart so that one write gives one restart,
  // and a write at the commit edge still stands for the next sync
  logic shadow_restart;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      shadow_restart <= 1'b0;
    end else if (write_restart) begin
      shadow_restart <= data_low[0];
    end else if (sync_commit) begin
      shadow_restart <= 1'b0;
    end
  end

  assign restart_commit = sync_commit && shadow_restart;

  // enable request
  // an enable that commits while a disable drains is held until the drain ends
  logic enable_requested;
  logic enable_request;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      enable_requested <= 1'b1;
    end else if (sync_commit) begin
      enable_requested <= shadow_enable;
    end
  end

  assign enable_request = sync_commit ? shadow_enable : enable_requested;
  assign enable_commit = !rst && enable_request && !enable && !draining;

  // active registers
  // the gains also leave as next values for the shift stage of the loop,
  // which works one edge ahead of the update
  logic [KP_SEL_BITS-1:0] kp_sel;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      enable <= 1'b1;
    end else if (sync_commit && !shadow_enable) begin
      enable <= 1'b0;
    end else if (enable_commit) begin
      enable <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      freq_hold <= 1'b0;
    end else if (sync_commit) begin
      freq_hold <= shadow_freq_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      spacing <= SPACING_RESET;
    end else if (sync_commit) begin
      spacing <= shadow_spacing;
    end
  end

  always_comb begin
    kp_sel_next = kp_sel;
    ki_sel_next = ki_sel;
    if (rst) begin
      kp_sel_next = KP_SEL_RESET;
      ki_sel_next = KI_SEL_RESET;
    end else if (sync_commit) begin
      kp_sel_next = shadow_kp_sel;
      ki_sel_next = shadow_ki_sel;
    end
  end

  always_ff @(posedge core_clk) begin
    kp_sel <= kp_sel_next;
    ki_sel <= ki_sel_next;
  end

endmodule
