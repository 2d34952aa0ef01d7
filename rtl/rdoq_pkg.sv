// ----------------------------------------------------------------------------
// rdoq_pkg.sv : decision widths and the bin rate table
// ----------------------------------------------------------------------------

package rdoq_pkg;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int RATE_BITS   = 19;   // (lambda * T[s]) >> 8
  localparam int WEIGHT_BITS = 20;   // Wsig(1) + lambda + Wgt(b)
  localparam int SAVING_BITS = 23;
  localparam int LEVEL_BITS  = 16;

  // ==========================================================================
  // Rate of bin 1 at state s, 1/256 bit
  // ==========================================================================

  function automatic logic [10:0] bin_rate(input logic [5:0] state);
    case (state)
      6'd0:    bin_rate = 11'd1792;
      6'd1:    bin_rate = 11'd1386;
      6'd2:    bin_rate = 11'd1198;
      6'd3:    bin_rate = 11'd1073;
      6'd4:    bin_rate = 11'd980;
      6'd5:    bin_rate = 11'd906;
      6'd6:    bin_rate = 11'd845;
      6'd7:    bin_rate = 11'd792;
      6'd8:    bin_rate = 11'd746;
      6'd9:    bin_rate = 11'd705;
      6'd10:   bin_rate = 11'd668;
      6'd11:   bin_rate = 11'd634;
      6'd12:   bin_rate = 11'd603;
      6'd13:   bin_rate = 11'd575;
      6'd14:   bin_rate = 11'd548;
      6'd15:   bin_rate = 11'd524;
      6'd16:   bin_rate = 11'd501;
      6'd17:   bin_rate = 11'd479;
      6'd18:   bin_rate = 11'd458;
      6'd19:   bin_rate = 11'd439;
      6'd20:   bin_rate = 11'd420;
      6'd21:   bin_rate = 11'd403;
      6'd22:   bin_rate = 11'd386;
      6'd23:   bin_rate = 11'd370;
      6'd24:   bin_rate = 11'd355;
      6'd25:   bin_rate = 11'd340;
      6'd26:   bin_rate = 11'd326;
      6'd27:   bin_rate = 11'd312;
      6'd28:   bin_rate = 11'd299;
      6'd29:   bin_rate = 11'd286;
      6'd30:   bin_rate = 11'd274;
      6'd31:   bin_rate = 11'd262;
      6'd32:   bin_rate = 11'd250;
      6'd33:   bin_rate = 11'd239;
      6'd34:   bin_rate = 11'd228;
      6'd35:   bin_rate = 11'd218;
      6'd36:   bin_rate = 11'd207;
      6'd37:   bin_rate = 11'd197;
      6'd38:   bin_rate = 11'd188;
      6'd39:   bin_rate = 11'd178;
      6'd40:   bin_rate = 11'd169;
      6'd41:   bin_rate = 11'd160;
      6'd42:   bin_rate = 11'd151;
      6'd43:   bin_rate = 11'd143;
      6'd44:   bin_rate = 11'd134;
      6'd45:   bin_rate = 11'd126;
      6'd46:   bin_rate = 11'd118;
      6'd47:   bin_rate = 11'd110;
      6'd48:   bin_rate = 11'd102;
      6'd49:   bin_rate = 11'd95;
      6'd50:   bin_rate = 11'd87;
      6'd51:   bin_rate = 11'd80;
      6'd52:   bin_rate = 11'd73;
      6'd53:   bin_rate = 11'd66;
      6'd54:   bin_rate = 11'd59;
      6'd55:   bin_rate = 11'd53;
      6'd56:   bin_rate = 11'd46;
      6'd57:   bin_rate = 11'd40;
      6'd58:   bin_rate = 11'd33;
      6'd59:   bin_rate = 11'd27;
      6'd60:   bin_rate = 11'd21;
      6'd61:   bin_rate = 11'd15;
      6'd62:   bin_rate = 11'd9;
      default: bin_rate = 11'd3;
    endcase
  endfunction

endpackage
