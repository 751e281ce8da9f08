// Numerically controlled oscillator of one tone.
// The phase accumulator is cleared by the window strobe and then advances by the staged
// frequency word, so the k-th sample of a window meets the phase k * FTW. The top eleven
// phase bits address an eighth-wave table that gives sine and cosine magnitudes in one
// lookup, and the octant swaps and negates them. Window markers travel beside the phase
// so that they leave with the sine and cosine of the sample they belong to.

module nco (
  input  logic               clk,
  input  logic               arst_n,
  input  logic               strobe,
  input  logic               keep,
  input  logic        [31:0] ftw,
  output logic signed [13:0] sine,
  output logic signed [13:0] cosine,
  output logic               restart,
  output logic               dump
);

  logic [31:0] phase;
  logic [7:0]  index;
  logic [25:0] entry;
  logic [12:0] sine_magnitude;
  logic [12:0] cosine_magnitude;
  logic [2:0]  octant;
  logic [12:0] sine_selected;
  logic [12:0] cosine_selected;
  logic        sine_negate;
  logic        cosine_negate;
  logic        restart_phase;
  logic        restart_table;
  logic        dump_table;

  // phase accumulator
  always_ff @(posedge clk) begin
    if (strobe) begin
      phase <= '0;
    end else begin
      phase <= phase + ftw;
    end
  end

  // eighth-wave table, odd octants run backwards
  assign index = phase[28:21] ^ {8{phase[29]}};

  // Entry j holds {S, C} with S = round(8191 * sin((2j + 1) * pi / 2048)) and C the same
  // with cos, computed in double precision; no entry lies within 0.002 of a half.
  always_comb begin
    case (index)
      8'd0: entry = {13'd13, 13'd8191};
      8'd1: entry = {13'd38, 13'd8191};
      8'd2: entry = {13'd63, 13'd8191};
      8'd3: entry = {13'd88, 13'd8191};
      8'd4: entry = {13'd113, 13'd8190};
      8'd5: entry = {13'd138, 13'd8190};
      8'd6: entry = {13'd163, 13'd8189};
      8'd7: entry = {13'd188, 13'd8189};
      8'd8: entry = {13'd214, 13'd8188};
      8'd9: entry = {13'd239, 13'd8188};
      8'd10: entry = {13'd264, 13'd8187};
      8'd11: entry = {13'd289, 13'd8186};
      8'd12: entry = {13'd314, 13'd8185};
      8'd13: entry = {13'd339, 13'd8184};
      8'd14: entry = {13'd364, 13'd8183};
      8'd15: entry = {13'd389, 13'd8182};
      8'd16: entry = {13'd414, 13'd8181};
      8'd17: entry = {13'd440, 13'd8179};
      8'd18: entry = {13'd465, 13'd8178};
      8'd19: entry = {13'd490, 13'd8176};
      8'd20: entry = {13'd515, 13'd8175};
      8'd21: entry = {13'd540, 13'd8173};
      8'd22: entry = {13'd565, 13'd8171};
      8'd23: entry = {13'd590, 13'd8170};
      8'd24: entry = {13'd615, 13'd8168};
      8'd25: entry = {13'd640, 13'd8166};
      8'd26: entry = {13'd665, 13'd8164};
      8'd27: entry = {13'd690, 13'd8162};
      8'd28: entry = {13'd715, 13'd8160};
      8'd29: entry = {13'd740, 13'd8157};
      8'd30: entry = {13'd765, 13'd8155};
      8'd31: entry = {13'd790, 13'd8153};
      8'd32: entry = {13'd815, 13'd8150};
      8'd33: entry = {13'd840, 13'd8148};
      8'd34: entry = {13'd865, 13'd8145};
      8'd35: entry = {13'd890, 13'd8142};
      8'd36: entry = {13'd915, 13'd8140};
      8'd37: entry = {13'd940, 13'd8137};
      8'd38: entry = {13'd965, 13'd8134};
      8'd39: entry = {13'd990, 13'd8131};
      8'd40: entry = {13'd1015, 13'd8128};
      8'd41: entry = {13'd1040, 13'd8125};
      8'd42: entry = {13'd1065, 13'd8121};
      8'd43: entry = {13'd1090, 13'd8118};
      8'd44: entry = {13'd1115, 13'd8115};
      8'd45: entry = {13'd1140, 13'd8111};
      8'd46: entry = {13'd1165, 13'd8108};
      8'd47: entry = {13'd1189, 13'd8104};
      8'd48: entry = {13'd1214, 13'd8100};
      8'd49: entry = {13'd1239, 13'd8097};
      8'd50: entry = {13'd1264, 13'd8093};
      8'd51: entry = {13'd1289, 13'd8089};
      8'd52: entry = {13'd1314, 13'd8085};
      8'd53: entry = {13'd1338, 13'd8081};
      8'd54: entry = {13'd1363, 13'd8077};
      8'd55: entry = {13'd1388, 13'd8073};
      8'd56: entry = {13'd1413, 13'd8068};
      8'd57: entry = {13'd1437, 13'd8064};
      8'd58: entry = {13'd1462, 13'd8059};
      8'd59: entry = {13'd1487, 13'd8055};
      8'd60: entry = {13'd1512, 13'd8050};
      8'd61: entry = {13'd1536, 13'd8046};
      8'd62: entry = {13'd1561, 13'd8041};
      8'd63: entry = {13'd1586, 13'd8036};
      8'd64: entry = {13'd1610, 13'd8031};
      8'd65: entry = {13'd1635, 13'd8026};
      8'd66: entry = {13'd1660, 13'd8021};
      8'd67: entry = {13'd1684, 13'd8016};
      8'd68: entry = {13'd1709, 13'd8011};
      8'd69: entry = {13'd1733, 13'd8006};
      8'd70: entry = {13'd1758, 13'd8000};
      8'd71: entry = {13'd1782, 13'd7995};
      8'd72: entry = {13'd1807, 13'd7989};
      8'd73: entry = {13'd1831, 13'd7984};
      8'd74: entry = {13'd1856, 13'd7978};
      8'd75: entry = {13'd1880, 13'd7972};
      8'd76: entry = {13'd1905, 13'd7966};
      8'd77: entry = {13'd1929, 13'd7961};
      8'd78: entry = {13'd1954, 13'd7955};
      8'd79: entry = {13'd1978, 13'd7949};
      8'd80: entry = {13'd2002, 13'd7942};
      8'd81: entry = {13'd2027, 13'd7936};
      8'd82: entry = {13'd2051, 13'd7930};
      8'd83: entry = {13'd2075, 13'd7924};
      8'd84: entry = {13'd2100, 13'd7917};
      8'd85: entry = {13'd2124, 13'd7911};
      8'd86: entry = {13'd2148, 13'd7904};
      8'd87: entry = {13'd2173, 13'd7898};
      8'd88: entry = {13'd2197, 13'd7891};
      8'd89: entry = {13'd2221, 13'd7884};
      8'd90: entry = {13'd2245, 13'd7877};
      8'd91: entry = {13'd2269, 13'd7870};
      8'd92: entry = {13'd2293, 13'd7863};
      8'd93: entry = {13'd2318, 13'd7856};
      8'd94: entry = {13'd2342, 13'd7849};
      8'd95: entry = {13'd2366, 13'd7842};
      8'd96: entry = {13'd2390, 13'd7835};
      8'd97: entry = {13'd2414, 13'd7827};
      8'd98: entry = {13'd2438, 13'd7820};
      8'd99: entry = {13'd2462, 13'd7812};
      8'd100: entry = {13'd2486, 13'd7805};
      8'd101: entry = {13'd2510, 13'd7797};
      8'd102: entry = {13'd2534, 13'd7789};
      8'd103: entry = {13'd2557, 13'd7782};
      8'd104: entry = {13'd2581, 13'd7774};
      8'd105: entry = {13'd2605, 13'd7766};
      8'd106: entry = {13'd2629, 13'd7758};
      8'd107: entry = {13'd2653, 13'd7750};
      8'd108: entry = {13'd2676, 13'd7741};
      8'd109: entry = {13'd2700, 13'd7733};
      8'd110: entry = {13'd2724, 13'd7725};
      8'd111: entry = {13'd2748, 13'd7716};
      8'd112: entry = {13'd2771, 13'd7708};
      8'd113: entry = {13'd2795, 13'd7699};
      8'd114: entry = {13'd2819, 13'd7691};
      8'd115: entry = {13'd2842, 13'd7682};
      8'd116: entry = {13'd2866, 13'd7673};
      8'd117: entry = {13'd2889, 13'd7665};
      8'd118: entry = {13'd2913, 13'd7656};
      8'd119: entry = {13'd2936, 13'd7647};
      8'd120: entry = {13'd2960, 13'd7638};
      8'd121: entry = {13'd2983, 13'd7628};
      8'd122: entry = {13'd3006, 13'd7619};
      8'd123: entry = {13'd3030, 13'd7610};
      8'd124: entry = {13'd3053, 13'd7601};
      8'd125: entry = {13'd3076, 13'd7591};
      8'd126: entry = {13'd3100, 13'd7582};
      8'd127: entry = {13'd3123, 13'd7572};
      8'd128: entry = {13'd3146, 13'd7563};
      8'd129: entry = {13'd3169, 13'd7553};
      8'd130: entry = {13'd3193, 13'd7543};
      8'd131: entry = {13'd3216, 13'd7533};
      8'd132: entry = {13'd3239, 13'd7524};
      8'd133: entry = {13'd3262, 13'd7514};
      8'd134: entry = {13'd3285, 13'd7503};
      8'd135: entry = {13'd3308, 13'd7493};
      8'd136: entry = {13'd3331, 13'd7483};
      8'd137: entry = {13'd3354, 13'd7473};
      8'd138: entry = {13'd3377, 13'd7463};
      8'd139: entry = {13'd3400, 13'd7452};
      8'd140: entry = {13'd3422, 13'd7442};
      8'd141: entry = {13'd3445, 13'd7431};
      8'd142: entry = {13'd3468, 13'd7421};
      8'd143: entry = {13'd3491, 13'd7410};
      8'd144: entry = {13'd3513, 13'd7399};
      8'd145: entry = {13'd3536, 13'd7388};
      8'd146: entry = {13'd3559, 13'd7377};
      8'd147: entry = {13'd3581, 13'd7367};
      8'd148: entry = {13'd3604, 13'd7356};
      8'd149: entry = {13'd3627, 13'd7344};
      8'd150: entry = {13'd3649, 13'd7333};
      8'd151: entry = {13'd3672, 13'd7322};
      8'd152: entry = {13'd3694, 13'd7311};
      8'd153: entry = {13'd3716, 13'd7299};
      8'd154: entry = {13'd3739, 13'd7288};
      8'd155: entry = {13'd3761, 13'd7276};
      8'd156: entry = {13'd3783, 13'd7265};
      8'd157: entry = {13'd3806, 13'd7253};
      8'd158: entry = {13'd3828, 13'd7242};
      8'd159: entry = {13'd3850, 13'd7230};
      8'd160: entry = {13'd3872, 13'd7218};
      8'd161: entry = {13'd3894, 13'd7206};
      8'd162: entry = {13'd3917, 13'd7194};
      8'd163: entry = {13'd3939, 13'd7182};
      8'd164: entry = {13'd3961, 13'd7170};
      8'd165: entry = {13'd3983, 13'd7158};
      8'd166: entry = {13'd4004, 13'd7145};
      8'd167: entry = {13'd4026, 13'd7133};
      8'd168: entry = {13'd4048, 13'd7121};
      8'd169: entry = {13'd4070, 13'd7108};
      8'd170: entry = {13'd4092, 13'd7096};
      8'd171: entry = {13'd4114, 13'd7083};
      8'd172: entry = {13'd4135, 13'd7070};
      8'd173: entry = {13'd4157, 13'd7058};
      8'd174: entry = {13'd4179, 13'd7045};
      8'd175: entry = {13'd4200, 13'd7032};
      8'd176: entry = {13'd4222, 13'd7019};
      8'd177: entry = {13'd4243, 13'd7006};
      8'd178: entry = {13'd4265, 13'd6993};
      8'd179: entry = {13'd4286, 13'd6980};
      8'd180: entry = {13'd4308, 13'd6967};
      8'd181: entry = {13'd4329, 13'd6954};
      8'd182: entry = {13'd4350, 13'd6940};
      8'd183: entry = {13'd4372, 13'd6927};
      8'd184: entry = {13'd4393, 13'd6913};
      8'd185: entry = {13'd4414, 13'd6900};
      8'd186: entry = {13'd4435, 13'd6886};
      8'd187: entry = {13'd4456, 13'd6873};
      8'd188: entry = {13'd4477, 13'd6859};
      8'd189: entry = {13'd4498, 13'd6845};
      8'd190: entry = {13'd4519, 13'd6831};
      8'd191: entry = {13'd4540, 13'd6818};
      8'd192: entry = {13'd4561, 13'd6804};
      8'd193: entry = {13'd4582, 13'd6790};
      8'd194: entry = {13'd4603, 13'd6775};
      8'd195: entry = {13'd4624, 13'd6761};
      8'd196: entry = {13'd4644, 13'd6747};
      8'd197: entry = {13'd4665, 13'd6733};
      8'd198: entry = {13'd4686, 13'd6718};
      8'd199: entry = {13'd4706, 13'd6704};
      8'd200: entry = {13'd4727, 13'd6690};
      8'd201: entry = {13'd4747, 13'd6675};
      8'd202: entry = {13'd4768, 13'd6660};
      8'd203: entry = {13'd4788, 13'd6646};
      8'd204: entry = {13'd4808, 13'd6631};
      8'd205: entry = {13'd4829, 13'd6616};
      8'd206: entry = {13'd4849, 13'd6601};
      8'd207: entry = {13'd4869, 13'd6587};
      8'd208: entry = {13'd4889, 13'd6572};
      8'd209: entry = {13'd4910, 13'd6557};
      8'd210: entry = {13'd4930, 13'd6541};
      8'd211: entry = {13'd4950, 13'd6526};
      8'd212: entry = {13'd4970, 13'd6511};
      8'd213: entry = {13'd4990, 13'd6496};
      8'd214: entry = {13'd5010, 13'd6480};
      8'd215: entry = {13'd5029, 13'd6465};
      8'd216: entry = {13'd5049, 13'd6450};
      8'd217: entry = {13'd5069, 13'd6434};
      8'd218: entry = {13'd5089, 13'd6419};
      8'd219: entry = {13'd5108, 13'd6403};
      8'd220: entry = {13'd5128, 13'd6387};
      8'd221: entry = {13'd5148, 13'd6371};
      8'd222: entry = {13'd5167, 13'd6356};
      8'd223: entry = {13'd5187, 13'd6340};
      8'd224: entry = {13'd5206, 13'd6324};
      8'd225: entry = {13'd5225, 13'd6308};
      8'd226: entry = {13'd5245, 13'd6292};
      8'd227: entry = {13'd5264, 13'd6276};
      8'd228: entry = {13'd5283, 13'd6259};
      8'd229: entry = {13'd5302, 13'd6243};
      8'd230: entry = {13'd5322, 13'd6227};
      8'd231: entry = {13'd5341, 13'd6210};
      8'd232: entry = {13'd5360, 13'd6194};
      8'd233: entry = {13'd5379, 13'd6178};
      8'd234: entry = {13'd5398, 13'd6161};
      8'd235: entry = {13'd5416, 13'd6144};
      8'd236: entry = {13'd5435, 13'd6128};
      8'd237: entry = {13'd5454, 13'd6111};
      8'd238: entry = {13'd5473, 13'd6094};
      8'd239: entry = {13'd5491, 13'd6078};
      8'd240: entry = {13'd5510, 13'd6061};
      8'd241: entry = {13'd5529, 13'd6044};
      8'd242: entry = {13'd5547, 13'd6027};
      8'd243: entry = {13'd5566, 13'd6010};
      8'd244: entry = {13'd5584, 13'd5993};
      8'd245: entry = {13'd5602, 13'd5975};
      8'd246: entry = {13'd5621, 13'd5958};
      8'd247: entry = {13'd5639, 13'd5941};
      8'd248: entry = {13'd5657, 13'd5924};
      8'd249: entry = {13'd5675, 13'd5906};
      8'd250: entry = {13'd5693, 13'd5889};
      8'd251: entry = {13'd5711, 13'd5871};
      8'd252: entry = {13'd5729, 13'd5854};
      8'd253: entry = {13'd5747, 13'd5836};
      8'd254: entry = {13'd5765, 13'd5819};
      8'd255: entry = {13'd5783, 13'd5801};
    endcase
  end

  always_ff @(posedge clk) begin
    sine_magnitude <= entry[25:13];
    cosine_magnitude <= entry[12:0];
    octant <= phase[31:29];
  end

  // octant swap and signs
  assign sine_selected = (octant[0] ^ octant[1]) ? cosine_magnitude : sine_magnitude;

  assign cosine_selected = (octant[0] ^ octant[1]) ? sine_magnitude : cosine_magnitude;

  assign sine_negate = octant[2];

  assign cosine_negate = octant[2] ^ octant[1];

  always_ff @(posedge clk) begin
    sine <= sine_negate ? -$signed({1'b0, sine_selected}) : $signed({1'b0, sine_selected});
    cosine <= cosine_negate ? -$signed({1'b0, cosine_selected}) : $signed({1'b0, cosine_selected});
  end

  // The strobe marks the first sample of a window, which the phase register takes next.
  // Keep marks the last sample of the ending window, one sample earlier, so it enters at
  // the table stage.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      restart_phase <= 1'b0;
      restart_table <= 1'b0;
      dump_table <= 1'b0;
      restart <= 1'b0;
      dump <= 1'b0;
    end else begin
      restart_phase <= strobe;
      restart_table <= restart_phase;
      dump_table <= keep;
      restart <= restart_table;
      dump <= dump_table;
    end
  end

endmodule
