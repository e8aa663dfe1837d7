// We add the frequency word to a 32-bit phase once per sample and look up
// cosine and sine of its top ten bits in a quarter-wave table. The pair is
// registered at slot 0 for the sample in its residual stage, and the phase
// advances at slot 1, so each sample sees the phase before its own step.
module ecr_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic [31:0] word,
  output logic [13:0] cos,
  output logic [13:0] sin
);

  // Entry t holds 8191 * sin(pi * (2t + 1) / 1024), rounded half up. The angles
  // sit half a step off the phase grid, so truncating the phase to ten bits is
  // the centred choice and the phase is never rounded.
  function automatic logic [12:0] quarter_wave(input logic [7:0] index);
    case (index)
      8'd0: quarter_wave = 13'd25;
      8'd1: quarter_wave = 13'd75;
      8'd2: quarter_wave = 13'd126;
      8'd3: quarter_wave = 13'd176;
      8'd4: quarter_wave = 13'd226;
      8'd5: quarter_wave = 13'd276;
      8'd6: quarter_wave = 13'd327;
      8'd7: quarter_wave = 13'd377;
      8'd8: quarter_wave = 13'd427;
      8'd9: quarter_wave = 13'd477;
      8'd10: quarter_wave = 13'd527;
      8'd11: quarter_wave = 13'd578;
      8'd12: quarter_wave = 13'd628;
      8'd13: quarter_wave = 13'd678;
      8'd14: quarter_wave = 13'd728;
      8'd15: quarter_wave = 13'd778;
      8'd16: quarter_wave = 13'd828;
      8'd17: quarter_wave = 13'd878;
      8'd18: quarter_wave = 13'd928;
      8'd19: quarter_wave = 13'd978;
      8'd20: quarter_wave = 13'd1028;
      8'd21: quarter_wave = 13'd1077;
      8'd22: quarter_wave = 13'd1127;
      8'd23: quarter_wave = 13'd1177;
      8'd24: quarter_wave = 13'd1227;
      8'd25: quarter_wave = 13'd1276;
      8'd26: quarter_wave = 13'd1326;
      8'd27: quarter_wave = 13'd1376;
      8'd28: quarter_wave = 13'd1425;
      8'd29: quarter_wave = 13'd1475;
      8'd30: quarter_wave = 13'd1524;
      8'd31: quarter_wave = 13'd1573;
      8'd32: quarter_wave = 13'd1623;
      8'd33: quarter_wave = 13'd1672;
      8'd34: quarter_wave = 13'd1721;
      8'd35: quarter_wave = 13'd1770;
      8'd36: quarter_wave = 13'd1819;
      8'd37: quarter_wave = 13'd1868;
      8'd38: quarter_wave = 13'd1917;
      8'd39: quarter_wave = 13'd1966;
      8'd40: quarter_wave = 13'd2015;
      8'd41: quarter_wave = 13'd2063;
      8'd42: quarter_wave = 13'd2112;
      8'd43: quarter_wave = 13'd2160;
      8'd44: quarter_wave = 13'd2209;
      8'd45: quarter_wave = 13'd2257;
      8'd46: quarter_wave = 13'd2305;
      8'd47: quarter_wave = 13'd2354;
      8'd48: quarter_wave = 13'd2402;
      8'd49: quarter_wave = 13'd2450;
      8'd50: quarter_wave = 13'd2498;
      8'd51: quarter_wave = 13'd2545;
      8'd52: quarter_wave = 13'd2593;
      8'd53: quarter_wave = 13'd2641;
      8'd54: quarter_wave = 13'd2688;
      8'd55: quarter_wave = 13'd2736;
      8'd56: quarter_wave = 13'd2783;
      8'd57: quarter_wave = 13'd2830;
      8'd58: quarter_wave = 13'd2877;
      8'd59: quarter_wave = 13'd2924;
      8'd60: quarter_wave = 13'd2971;
      8'd61: quarter_wave = 13'd3018;
      8'd62: quarter_wave = 13'd3065;
      8'd63: quarter_wave = 13'd3111;
      8'd64: quarter_wave = 13'd3158;
      8'd65: quarter_wave = 13'd3204;
      8'd66: quarter_wave = 13'd3250;
      8'd67: quarter_wave = 13'd3296;
      8'd68: quarter_wave = 13'd3342;
      8'd69: quarter_wave = 13'd3388;
      8'd70: quarter_wave = 13'd3434;
      8'd71: quarter_wave = 13'd3479;
      8'd72: quarter_wave = 13'd3525;
      8'd73: quarter_wave = 13'd3570;
      8'd74: quarter_wave = 13'd3615;
      8'd75: quarter_wave = 13'd3660;
      8'd76: quarter_wave = 13'd3705;
      8'd77: quarter_wave = 13'd3750;
      8'd78: quarter_wave = 13'd3795;
      8'd79: quarter_wave = 13'd3839;
      8'd80: quarter_wave = 13'd3883;
      8'd81: quarter_wave = 13'd3928;
      8'd82: quarter_wave = 13'd3972;
      8'd83: quarter_wave = 13'd4015;
      8'd84: quarter_wave = 13'd4059;
      8'd85: quarter_wave = 13'd4103;
      8'd86: quarter_wave = 13'd4146;
      8'd87: quarter_wave = 13'd4189;
      8'd88: quarter_wave = 13'd4233;
      8'd89: quarter_wave = 13'd4275;
      8'd90: quarter_wave = 13'd4318;
      8'd91: quarter_wave = 13'd4361;
      8'd92: quarter_wave = 13'd4403;
      8'd93: quarter_wave = 13'd4446;
      8'd94: quarter_wave = 13'd4488;
      8'd95: quarter_wave = 13'd4530;
      8'd96: quarter_wave = 13'd4572;
      8'd97: quarter_wave = 13'd4613;
      8'd98: quarter_wave = 13'd4655;
      8'd99: quarter_wave = 13'd4696;
      8'd100: quarter_wave = 13'd4737;
      8'd101: quarter_wave = 13'd4778;
      8'd102: quarter_wave = 13'd4819;
      8'd103: quarter_wave = 13'd4859;
      8'd104: quarter_wave = 13'd4900;
      8'd105: quarter_wave = 13'd4940;
      8'd106: quarter_wave = 13'd4980;
      8'd107: quarter_wave = 13'd5020;
      8'd108: quarter_wave = 13'd5059;
      8'd109: quarter_wave = 13'd5099;
      8'd110: quarter_wave = 13'd5138;
      8'd111: quarter_wave = 13'd5177;
      8'd112: quarter_wave = 13'd5216;
      8'd113: quarter_wave = 13'd5254;
      8'd114: quarter_wave = 13'd5293;
      8'd115: quarter_wave = 13'd5331;
      8'd116: quarter_wave = 13'd5369;
      8'd117: quarter_wave = 13'd5407;
      8'd118: quarter_wave = 13'd5445;
      8'd119: quarter_wave = 13'd5482;
      8'd120: quarter_wave = 13'd5519;
      8'd121: quarter_wave = 13'd5556;
      8'd122: quarter_wave = 13'd5593;
      8'd123: quarter_wave = 13'd5630;
      8'd124: quarter_wave = 13'd5666;
      8'd125: quarter_wave = 13'd5702;
      8'd126: quarter_wave = 13'd5738;
      8'd127: quarter_wave = 13'd5774;
      8'd128: quarter_wave = 13'd5810;
      8'd129: quarter_wave = 13'd5845;
      8'd130: quarter_wave = 13'd5880;
      8'd131: quarter_wave = 13'd5915;
      8'd132: quarter_wave = 13'd5950;
      8'd133: quarter_wave = 13'd5984;
      8'd134: quarter_wave = 13'd6018;
      8'd135: quarter_wave = 13'd6052;
      8'd136: quarter_wave = 13'd6086;
      8'd137: quarter_wave = 13'd6120;
      8'd138: quarter_wave = 13'd6153;
      8'd139: quarter_wave = 13'd6186;
      8'd140: quarter_wave = 13'd6219;
      8'd141: quarter_wave = 13'd6251;
      8'd142: quarter_wave = 13'd6284;
      8'd143: quarter_wave = 13'd6316;
      8'd144: quarter_wave = 13'd6348;
      8'd145: quarter_wave = 13'd6379;
      8'd146: quarter_wave = 13'd6411;
      8'd147: quarter_wave = 13'd6442;
      8'd148: quarter_wave = 13'd6473;
      8'd149: quarter_wave = 13'd6503;
      8'd150: quarter_wave = 13'd6534;
      8'd151: quarter_wave = 13'd6564;
      8'd152: quarter_wave = 13'd6594;
      8'd153: quarter_wave = 13'd6624;
      8'd154: quarter_wave = 13'd6653;
      8'd155: quarter_wave = 13'd6682;
      8'd156: quarter_wave = 13'd6711;
      8'd157: quarter_wave = 13'd6740;
      8'd158: quarter_wave = 13'd6768;
      8'd159: quarter_wave = 13'd6797;
      8'd160: quarter_wave = 13'd6824;
      8'd161: quarter_wave = 13'd6852;
      8'd162: quarter_wave = 13'd6880;
      8'd163: quarter_wave = 13'd6907;
      8'd164: quarter_wave = 13'd6934;
      8'd165: quarter_wave = 13'd6960;
      8'd166: quarter_wave = 13'd6987;
      8'd167: quarter_wave = 13'd7013;
      8'd168: quarter_wave = 13'd7039;
      8'd169: quarter_wave = 13'd7064;
      8'd170: quarter_wave = 13'd7089;
      8'd171: quarter_wave = 13'd7114;
      8'd172: quarter_wave = 13'd7139;
      8'd173: quarter_wave = 13'd7164;
      8'd174: quarter_wave = 13'd7188;
      8'd175: quarter_wave = 13'd7212;
      8'd176: quarter_wave = 13'd7236;
      8'd177: quarter_wave = 13'd7259;
      8'd178: quarter_wave = 13'd7282;
      8'd179: quarter_wave = 13'd7305;
      8'd180: quarter_wave = 13'd7328;
      8'd181: quarter_wave = 13'd7350;
      8'd182: quarter_wave = 13'd7372;
      8'd183: quarter_wave = 13'd7394;
      8'd184: quarter_wave = 13'd7415;
      8'd185: quarter_wave = 13'd7436;
      8'd186: quarter_wave = 13'd7457;
      8'd187: quarter_wave = 13'd7478;
      8'd188: quarter_wave = 13'd7498;
      8'd189: quarter_wave = 13'd7519;
      8'd190: quarter_wave = 13'd7538;
      8'd191: quarter_wave = 13'd7558;
      8'd192: quarter_wave = 13'd7577;
      8'd193: quarter_wave = 13'd7596;
      8'd194: quarter_wave = 13'd7615;
      8'd195: quarter_wave = 13'd7633;
      8'd196: quarter_wave = 13'd7651;
      8'd197: quarter_wave = 13'd7669;
      8'd198: quarter_wave = 13'd7686;
      8'd199: quarter_wave = 13'd7704;
      8'd200: quarter_wave = 13'd7721;
      8'd201: quarter_wave = 13'd7737;
      8'd202: quarter_wave = 13'd7754;
      8'd203: quarter_wave = 13'd7770;
      8'd204: quarter_wave = 13'd7785;
      8'd205: quarter_wave = 13'd7801;
      8'd206: quarter_wave = 13'd7816;
      8'd207: quarter_wave = 13'd7831;
      8'd208: quarter_wave = 13'd7846;
      8'd209: quarter_wave = 13'd7860;
      8'd210: quarter_wave = 13'd7874;
      8'd211: quarter_wave = 13'd7888;
      8'd212: quarter_wave = 13'd7901;
      8'd213: quarter_wave = 13'd7914;
      8'd214: quarter_wave = 13'd7927;
      8'd215: quarter_wave = 13'd7939;
      8'd216: quarter_wave = 13'd7952;
      8'd217: quarter_wave = 13'd7964;
      8'd218: quarter_wave = 13'd7975;
      8'd219: quarter_wave = 13'd7986;
      8'd220: quarter_wave = 13'd7997;
      8'd221: quarter_wave = 13'd8008;
      8'd222: quarter_wave = 13'd8019;
      8'd223: quarter_wave = 13'd8029;
      8'd224: quarter_wave = 13'd8038;
      8'd225: quarter_wave = 13'd8048;
      8'd226: quarter_wave = 13'd8057;
      8'd227: quarter_wave = 13'd8066;
      8'd228: quarter_wave = 13'd8075;
      8'd229: quarter_wave = 13'd8083;
      8'd230: quarter_wave = 13'd8091;
      8'd231: quarter_wave = 13'd8099;
      8'd232: quarter_wave = 13'd8106;
      8'd233: quarter_wave = 13'd8113;
      8'd234: quarter_wave = 13'd8120;
      8'd235: quarter_wave = 13'd8126;
      8'd236: quarter_wave = 13'd8132;
      8'd237: quarter_wave = 13'd8138;
      8'd238: quarter_wave = 13'd8144;
      8'd239: quarter_wave = 13'd8149;
      8'd240: quarter_wave = 13'd8154;
      8'd241: quarter_wave = 13'd8159;
      8'd242: quarter_wave = 13'd8163;
      8'd243: quarter_wave = 13'd8167;
      8'd244: quarter_wave = 13'd8171;
      8'd245: quarter_wave = 13'd8174;
      8'd246: quarter_wave = 13'd8177;
      8'd247: quarter_wave = 13'd8180;
      8'd248: quarter_wave = 13'd8182;
      8'd249: quarter_wave = 13'd8184;
      8'd250: quarter_wave = 13'd8186;
      8'd251: quarter_wave = 13'd8188;
      8'd252: quarter_wave = 13'd8189;
      8'd253: quarter_wave = 13'd8190;
      8'd254: quarter_wave = 13'd8191;
      8'd255: quarter_wave = 13'd8191;
    endcase
  endfunction

  logic [31:0] phase;

  // Quadrant and table index
  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [12:0] sin_magnitude;
  logic [12:0] cos_magnitude;
  logic [13:0] sin_next;
  logic [13:0] cos_next;

  assign quadrant = phase[31:30];
  assign index = phase[29:22];

  assign sin_magnitude = quarter_wave(quadrant[0] ? ~index : index);
  assign cos_magnitude = quarter_wave(quadrant[0] ? index : ~index);

  assign sin_next = quadrant[1] ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
  assign cos_next = (quadrant[1] ^ quadrant[0]) ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};

  // Cosine and sine registers, reset to the values of phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos <= 14'd8191;
      sin <= 14'd25;
    end else if (slot == 4'd0) begin
      cos <= cos_next;
      sin <= sin_next;
    end
  end

  // Phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (slot == 4'd1) begin
      phase <= phase + word;
    end
  end

endmodule
