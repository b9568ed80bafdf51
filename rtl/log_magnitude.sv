// Log magnitude of the positive bins

module log_magnitude (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [9:0]  in_index,
  input  logic [41:0] in_info,
  input  logic [13:0] in_re,
  input  logic [13:0] in_im,
  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_value,
  output logic [8:0]  out_bin,
  output logic [15:0] out_tag
);

  localparam logic [9:0] LAST_EVEN_SLOT = 10'd1022;

  // line information
  logic [8:0]  zero_bins;
  logic [15:0] line_tag;
  logic [8:0]  zero_bins_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_bins <= '0;
      line_tag  <= '0;
    end else if (advance && in_valid && in_first) begin
      zero_bins <= in_info[8:0];
      line_tag  <= in_info[24:9];
    end
  end

  // The first sample of a line is judged against its own info word, which
  // is only in the register one cycle later.
  assign zero_bins_now = in_first ? in_info[8:0] : zero_bins;

  // bit-reverse the slot
  logic [8:0] bin;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      bin[bit_index] = in_index[9 - bit_index];
    end
  end

  // square the components
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic        square_zero;
  logic [8:0]  square_bin;
  logic [26:0] re_squared;
  logic [26:0] im_squared;
  logic [26:0] re_product;
  logic [26:0] im_product;

  assign re_product = $signed(in_re) * $signed(in_re);
  assign im_product = $signed(in_im) * $signed(in_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else if (advance) begin
      square_valid <= in_valid && !in_index[0];
      square_first <= in_valid && in_first;
      square_last  <= in_valid && in_index == LAST_EVEN_SLOT;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      square_zero <= bin < zero_bins_now;
      square_bin  <= bin;
      re_squared  <= re_product;
      im_squared  <= im_product;
    end
  end

  // add the squares
  logic        power_valid;
  logic        power_first;
  logic        power_last;
  logic        power_zero;
  logic [8:0]  power_bin;
  logic [27:0] power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_last  <= 1'b0;
    end else if (advance) begin
      power_valid <= square_valid;
      power_first <= square_first;
      power_last  <= square_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      power_zero <= square_zero;
      power_bin  <= square_bin;
      power      <= re_squared + im_squared;
    end
  end

  // normalize to the leading one
  logic [31:0] shift_16;
  logic [31:0] shift_8;
  logic [31:0] shift_4;
  logic [31:0] shift_2;
  logic [31:0] shift_1;
  logic [4:0]  leading_zeros;

  always_comb begin
    leading_zeros[4] = power[27:12] == '0;
    shift_16 = leading_zeros[4] ? {power[11:0], 20'b0} : {power, 4'b0};
    leading_zeros[3] = shift_16[31:24] == '0;
    shift_8 = leading_zeros[3] ? {shift_16[23:0], 8'b0} : shift_16;
    leading_zeros[2] = shift_8[31:28] == '0;
    shift_4 = leading_zeros[2] ? {shift_8[27:0], 4'b0} : shift_8;
    leading_zeros[1] = shift_4[31:30] == '0;
    shift_2 = leading_zeros[1] ? {shift_4[29:0], 2'b0} : shift_4;
    leading_zeros[0] = !shift_2[31];
    shift_1 = leading_zeros[0] ? {shift_2[30:0], 1'b0} : shift_2;
  end

  logic        normal_valid;
  logic        normal_first;
  logic        normal_last;
  logic        normal_zero;
  logic [8:0]  normal_bin;
  logic [4:0]  exponent;
  logic [10:0] mantissa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      normal_first <= 1'b0;
      normal_last  <= 1'b0;
    end else if (advance) begin
      normal_valid <= power_valid;
      normal_first <= power_first;
      normal_last  <= power_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      normal_zero <= power_zero || !shift_1[31];
      normal_bin  <= power_bin;
      exponent    <= 5'd27 - leading_zeros;
      mantissa    <= shift_1[30:20];
    end
  end

  // look up the correction
  logic [7:0]  correction;
  logic [15:0] log_value;

  always_comb begin
    case (mantissa[10:5])
      6'd0:  correction = 8'd7;
      6'd1:  correction = 8'd20;
      6'd2:  correction = 8'd33;
      6'd3:  correction = 8'd45;
      6'd4:  correction = 8'd57;
      6'd5:  correction = 8'd68;
      6'd6:  correction = 8'd78;
      6'd7:  correction = 8'd87;
      6'd8:  correction = 8'd96;
      6'd9:  correction = 8'd105;
      6'd10: correction = 8'd113;
      6'd11: correction = 8'd120;
      6'd12: correction = 8'd127;
      6'd13: correction = 8'd134;
      6'd14: correction = 8'd139;
      6'd15: correction = 8'd145;
      6'd16: correction = 8'd150;
      6'd17: correction = 8'd154;
      6'd18: correction = 8'd158;
      6'd19: correction = 8'd162;
      6'd20: correction = 8'd165;
      6'd21: correction = 8'd168;
      6'd22: correction = 8'd170;
      6'd23: correction = 8'd172;
      6'd24: correction = 8'd174;
      6'd25: correction = 8'd175;
      6'd26: correction = 8'd176;
      6'd27: correction = 8'd176;
      6'd28: correction = 8'd176;
      6'd29: correction = 8'd176;
      6'd30: correction = 8'd175;
      6'd31: correction = 8'd175;
      6'd32: correction = 8'd173;
      6'd33: correction = 8'd172;
      6'd34: correction = 8'd170;
      6'd35: correction = 8'd168;
      6'd36: correction = 8'd165;
      6'd37: correction = 8'd163;
      6'd38: correction = 8'd160;
      6'd39: correction = 8'd156;
      6'd40: correction = 8'd153;
      6'd41: correction = 8'd149;
      6'd42: correction = 8'd145;
      6'd43: correction = 8'd140;
      6'd44: correction = 8'd136;
      6'd45: correction = 8'd131;
      6'd46: correction = 8'd126;
      6'd47: correction = 8'd120;
      6'd48: correction = 8'd115;
      6'd49: correction = 8'd109;
      6'd50: correction = 8'd103;
      6'd51: correction = 8'd96;
      6'd52: correction = 8'd90;
      6'd53: correction = 8'd83;
      6'd54: correction = 8'd76;
      6'd55: correction = 8'd69;
      6'd56: correction = 8'd62;
      6'd57: correction = 8'd54;
      6'd58: correction = 8'd46;
      6'd59: correction = 8'd38;
      6'd60: correction = 8'd30;
      6'd61: correction = 8'd22;
      6'd62: correction = 8'd13;
      default: correction = 8'd4;
    endcase
  end

  assign log_value = {exponent, mantissa} + {8'b0, correction};

  // The tag register of the input side is read three stages later. It still
  // holds this line, because the next first comes 1,024 slots behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_tag   <= '0;
    end else if (advance) begin
      out_valid <= normal_valid;
      out_last  <= normal_last;
      if (normal_first) begin
        out_tag <= line_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_value <= normal_zero ? '0 : log_value;
      out_bin   <= normal_bin;
    end
  end

endmodule
