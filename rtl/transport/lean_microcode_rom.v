// ============================================================================
// lean_microcode_rom.v  Control store of the lean engine in block RAM (generated)
// ============================================================================
// Written by gen_microcode.py, edit the program there.

module lean_microcode_rom (
    input  wire        clk,
    input  wire        rst,
    input  wire [8:0]  address,
    input  wire        load,
    output wire [8:0]   target,
    output wire [5:0]   cond,
    output wire         inv,
    output wire [3:0]   ra,
    output wire         ra_c,
    output wire [1:0]   lane,
    output wire         lane_c,
    output wire [1:0]   asrc,
    output wire [2:0]   wmode,
    output wire [3:0]   wa,
    output wire [1:0]   wl,
    output wire         acc_we,
    output wire [3:0]   op,
    output wire [3:0]   msel,
    output wire [4:0]   ev,
    output wire [1:0]   rd,
    output wire [1:0]   wr,
    output wire [1:0]   rd_word,
    output wire [1:0]   class_ld,
    output wire [3:0]   fl_op,
    output wire         err_clr,
    output wire         call,
    output wire         retc,
    output wire         likely,
    output wire         ret,
    output reg          wa_c,
    output reg          wl_c,
    output reg          push_free,
    output reg          pop_free,
    output reg          pop_done,
    output reg          pop_attn,
    output reg          push_cont,
    output reg          clr_rderr,
    output reg          clr_cmd,
    output reg          chunk_clr,
    output reg          chunk_inc,
    output reg          blk_set,
    output reg          ready_set,
    output reg          take_new,
    output reg          take_ctrl,
    output reg          resp,
    output reg          probe,
    output reg          cmd_done,
    output reg          conn_reset,
    output reg          tail,
    output reg          dispatch,
    output reg  [2:0]   st,
    output reg  [1:0]   conn_ld,
    output reg  [1:0]   linger,
    output reg          rel,
    output reg  [1:0]   result,
    output reg          hold
);

    reg [35:0] store [0:511];
    reg [34:0] extra_store [0:511];
    reg [35:0] control_read;
    reg [34:0] extra_read;
    reg [35:0] control;
    reg [34:0] extra;
    wire [4:0] code;

    integer index;

    initial begin
        for (index = 0; index < 512; index = index + 1)
            store[index] = 36'd0;
        store[0] = 36'h278;
        store[1] = 36'hcbf0801;
        store[2] = 36'h18200000;
        store[3] = 36'h278;
        store[4] = 36'h8c0;
        store[6] = 36'h180;
        store[7] = 36'h188;
        store[8] = 36'h2591;
        store[9] = 36'h7eae12599;
        store[10] = 36'h200;
        store[11] = 36'h208;
        store[12] = 36'h10210;
        store[13] = 36'h20218;
        store[14] = 36'h30000;
        store[15] = 36'h89e;
        store[16] = 36'h10000;
        store[17] = 36'h20000;
        store[18] = 36'h18230000;
        store[19] = 36'h801;
        store[21] = 36'h1ae001a0;
        store[22] = 36'hcbc40000;
        store[23] = 36'hdc040000;
        store[24] = 36'h18200000;
        store[25] = 36'h460a6;
        store[26] = 36'h18240000;
        store[27] = 36'h182f0000;
        store[28] = 36'h801;
        store[30] = 36'h8842001a0;
        store[31] = 36'h1af00000;
        store[32] = 36'hf08c8;
        store[33] = 36'hf0001;
        store[34] = 36'h200008ca;
        store[35] = 36'h180e00000;
        store[36] = 36'h17040a4c6;
        store[37] = 36'hc401;
        store[38] = 36'h380690000;
        store[39] = 36'h1704860c6;
        store[40] = 36'h800;
        store[42] = 36'h1766001a0;
        store[43] = 36'h40401;
        store[44] = 36'h380690000;
        store[45] = 36'h138200000;
        store[46] = 36'h182600000;
        store[47] = 36'h120200000;
        store[48] = 36'h1e492001;
        store[49] = 36'h110200000;
        store[50] = 36'h1a45400a0;
        store[52] = 36'h89b5460a6;
        store[53] = 36'h40000;
        store[54] = 36'h8a0;
        store[55] = 36'h1c3440000;
        store[56] = 36'h4ac800000;
        store[57] = 36'h18200000;
        store[58] = 36'h801;
        store[60] = 36'h1ae001a0;
        store[61] = 36'h1ba40000;
        store[62] = 36'h1c040000;
        store[63] = 36'h20040000;
        store[64] = 36'h308200000;
        store[65] = 36'h235200000;
        store[66] = 36'h2bd400000;
        store[67] = 36'h2d5600000;
        store[68] = 36'h18200000;
        store[69] = 36'h18200000;
        store[70] = 36'h20000000;
        store[71] = 36'h220f00000;
        store[72] = 36'h251f00000;
        store[73] = 36'h22b800000;
        store[74] = 36'h298000000;
        store[75] = 36'h200;
        store[76] = 36'h208;
        store[77] = 36'h210;
        store[78] = 36'h218;
        store[79] = 36'h894;
        store[80] = 36'h896;
        store[81] = 36'h898;
        store[82] = 36'h7820089c;
        store[83] = 36'h225800800;
        store[84] = 36'h225800800;
        store[85] = 36'h225800800;
        store[87] = 36'h20000000;
        store[88] = 36'h220e00000;
        store[89] = 36'h308200000;
        store[90] = 36'h20000000;
        store[91] = 36'h220e00000;
        store[92] = 36'h298000000;
        store[93] = 36'h894;
        store[94] = 36'h896;
        store[95] = 36'h89c;
        store[96] = 36'h5e0000000;
        store[98] = 36'h33800a4c6;
        store[99] = 36'h32a600000;
        store[100] = 36'h310200000;
        store[101] = 36'h7c600000;
        store[102] = 36'h78200000;
        store[103] = 36'h3384860c6;
        store[104] = 36'hc401;
        store[105] = 36'ha502;
        store[106] = 36'h37e6001a0;
        store[107] = 36'h36bc40504;
        store[108] = 36'h3382f0000;
        store[109] = 36'h460a6;
        store[110] = 36'h338240000;
        store[111] = 36'h33af00000;
        store[112] = 36'h200;
        store[113] = 36'h7f0200208;
        store[114] = 36'h4b5c30000;
        store[115] = 36'h484e00000;
        store[116] = 36'h8001;
        store[117] = 36'ha4c5;
        store[118] = 36'h800c7;
        store[119] = 36'h3c9800000;
        store[120] = 36'h3f020a401;
        store[121] = 36'h21400;
        store[123] = 36'h30ae001a0;
        store[124] = 36'h44001;
        store[125] = 36'h84001;
        store[126] = 36'h41d000000;
        store[127] = 36'h408886000;
        store[128] = 36'h4a8200000;
        store[129] = 36'h338000000;
        store[130] = 36'h4a8200000;
        store[131] = 36'h402800000;
        store[132] = 36'h400d86000;
        store[133] = 36'hc401;
        store[134] = 36'h4584860c6;
        store[135] = 36'h800;
        store[137] = 36'h30ae001a0;
        store[138] = 36'h430240401;
        store[139] = 36'h800;
        store[141] = 36'h30ae001a0;
        store[142] = 36'h403f40000;
        store[143] = 36'h1a0200000;
        store[144] = 36'h32001;
        store[145] = 36'h4a0a80000;
        store[146] = 36'h4a8680000;
        store[147] = 36'h4a8200000;
        store[148] = 36'h8009a;
        store[149] = 36'h5e0000000;
        store[150] = 36'h4d2c00000;
        store[151] = 36'h4c8e00000;
        store[152] = 36'h18200000;
        store[153] = 36'h18200000;
        store[154] = 36'h18200000;
        store[155] = 36'h5a5a34400;
        store[156] = 36'he400;
        store[157] = 36'h5bcc008c0;
        store[158] = 36'h1a8;
        store[159] = 36'h1;
        store[160] = 36'h100a3;
        store[161] = 36'h80a4;
        store[162] = 36'h8080;
        store[163] = 36'h800a1;
        store[164] = 36'h300a6;
        store[165] = 36'h40000;
        store[166] = 36'hf00a0;
        store[167] = 36'h8a6;
        store[168] = 36'h592e40000;
        store[169] = 36'h56840a400;
        store[170] = 36'h80528;
        store[171] = 36'he401;
        store[172] = 36'h570250000;
        store[173] = 36'h80504;
        store[174] = 36'h80506;
        store[175] = 36'h58980a502;
        store[176] = 36'h80510;
        store[177] = 36'h5e0000000;
        store[178] = 36'h56840a400;
        store[179] = 36'h308200000;
        store[180] = 36'h5caa00220;
        store[181] = 36'h5d0e00000;
        store[182] = 36'h5d8834400;
        store[183] = 36'h220;
        store[184] = 36'h18240000;
        store[185] = 36'h18240000;
        store[186] = 36'h18240000;
        store[187] = 36'h18240000;
        store[188] = 36'h5e5e00000;
        store[189] = 36'h6fe000000;
        store[190] = 36'h609200000;
        store[191] = 36'h65a000000;
        store[192] = 36'h658200000;
        store[193] = 36'h619400000;
        store[194] = 36'h658200000;
        store[195] = 36'h659700000;
        store[196] = 36'h20400;
        store[197] = 36'h22400;
        store[198] = 36'h1a0;
        store[199] = 36'h1a8;
        store[200] = 36'h42001;
        store[201] = 36'h658b52000;
        store[203] = 36'h21401;
        store[204] = 36'h8c0;
        store[205] = 36'h6ee6001a0;
        store[206] = 36'h8001;
        store[207] = 36'ha401;
        store[208] = 36'h44001;
        store[209] = 36'h6d8825400;
        store[210] = 36'h6aa700000;
        store[211] = 36'h32001;
        store[212] = 36'h6d8b44000;
        store[213] = 36'h8b35460a6;
        store[214] = 36'h80001;
        store[215] = 36'h40510;
        store[216] = 36'he400;
        store[217] = 36'h804a0;
        store[218] = 36'h5eb440000;
        store[219] = 36'h5e1200000;
        store[220] = 36'h5e8200000;
        store[221] = 36'h30ae00000;
        store[223] = 36'h5e3300000;
        store[224] = 36'h5e2300000;
        store[225] = 36'h5e1c00000;
        store[229] = 36'h73e200198;
        store[230] = 36'h18200000;
        store[231] = 36'h20000000;
        store[232] = 36'h870e00000;
        store[233] = 36'h7a800000;
        store[234] = 36'h7c1000000;
        store[235] = 36'h5e0000000;
        store[236] = 36'h79c00000;
        store[237] = 36'h79b00000;
        store[238] = 36'h789400000;
        store[239] = 36'h78502400;
        store[240] = 36'h798200000;
        store[241] = 36'h20401;
        store[242] = 36'h78704400;
        store[243] = 36'h7b1600000;
        store[244] = 36'h78512400;
        store[245] = 36'h7c0200000;
        store[246] = 36'h22401;
        store[247] = 36'h78714400;
        store[248] = 36'h7a400000;
        store[249] = 36'h7b630000;
        store[250] = 36'h7ca900000;
        store[251] = 36'h78200000;
        store[252] = 36'h5e0000000;
        store[254] = 36'hf00c0;
        store[255] = 36'h80401;
        store[256] = 36'h850480540;
        store[257] = 36'h8066805a1;
        store[258] = 36'h801;
        store[259] = 36'h833c40000;
        store[260] = 36'h844040000;
        store[261] = 36'h8402f0000;
        store[262] = 36'h460a6;
        store[263] = 36'h40000;
        store[264] = 36'h860400800;
        store[265] = 36'h800280401;
        store[266] = 36'h8666001a0;
        store[267] = 36'h818200000;
        store[268] = 36'h332600000;
        store[269] = 36'h50200000;
        store[270] = 36'h1b100000;
        store[271] = 36'h78200000;
        store[272] = 36'h193400000;
        store[273] = 36'h882900000;
        store[274] = 36'h18200000;
        store[275] = 36'h1a2900000;
        store[276] = 36'h404800000;
        store[277] = 36'h18200000;
        store[278] = 36'h6aa900000;
        store[279] = 36'h5e8200000;
    end

    initial begin
        for (index = 0; index < 512; index = index + 1)
            extra_store[index] = 35'd0;
        extra_store[1] = 35'h2000c0001;
        extra_store[2] = 35'h42;
        extra_store[3] = 35'h3;
        extra_store[4] = 35'h10100200;
        extra_store[5] = 35'h110000;
        extra_store[6] = 35'h120000;
        extra_store[7] = 35'h130000;
        extra_store[9] = 35'h80000020;
        extra_store[11] = 35'h40000;
        extra_store[12] = 35'h50000;
        extra_store[13] = 35'h60000;
        extra_store[14] = 35'h70024;
        extra_store[15] = 35'h40040000;
        extra_store[16] = 35'h50000;
        extra_store[17] = 35'h60000;
        extra_store[18] = 35'h70040;
        extra_store[19] = 35'h50200205;
        extra_store[22] = 35'h40;
        extra_store[24] = 35'h6800040;
        extra_store[25] = 35'h380000006;
        extra_store[26] = 35'h80040;
        extra_store[27] = 35'h80047;
        extra_store[28] = 35'h58200208;
        extra_store[32] = 35'h82400;
        extra_store[34] = 35'h109;
        extra_store[35] = 35'h8000;
        extra_store[36] = 35'h280000000;
        extra_store[38] = 35'h100000000;
        extra_store[39] = 35'h280000000;
        extra_store[40] = 35'h200200;
        extra_store[44] = 35'h100000000;
        extra_store[45] = 35'h40;
        extra_store[46] = 35'hc000;
        extra_store[47] = 35'h40;
        extra_store[48] = 35'h200000000;
        extra_store[49] = 35'h40;
        extra_store[50] = 35'h40000400a;
        extra_store[51] = 35'h7400000;
        extra_store[52] = 35'h38000000b;
        extra_store[53] = 35'h80000;
        extra_store[54] = 35'h300000000;
        extra_store[55] = 35'h580000c;
        extra_store[56] = 35'h40;
        extra_store[57] = 35'h40;
        extra_store[58] = 35'h6020020d;
        extra_store[63] = 35'h10a;
        extra_store[64] = 35'h40;
        extra_store[65] = 35'h4e;
        extra_store[68] = 35'h7c0004f;
        extra_store[69] = 35'h50;
        extra_store[70] = 35'h100;
        extra_store[72] = 35'h40;
        extra_store[74] = 35'h100;
        extra_store[79] = 35'h30000000;
        extra_store[80] = 35'h38000000;
        extra_store[81] = 35'h20000000;
        extra_store[82] = 35'h2ec00c51;
        extra_store[83] = 35'h2a8000000;
        extra_store[84] = 35'h2b0000000;
        extra_store[85] = 35'h2b8000000;
        extra_store[86] = 35'h20;
        extra_store[87] = 35'h100;
        extra_store[89] = 35'h7000051;
        extra_store[90] = 35'h100;
        extra_store[92] = 35'h100;
        extra_store[93] = 35'h30000000;
        extra_store[94] = 35'h38000000;
        extra_store[95] = 35'h28000011;
        extra_store[96] = 35'h112;
        extra_store[97] = 35'h8000;
        extra_store[98] = 35'h100;
        extra_store[99] = 35'hc000;
        extra_store[100] = 35'h40;
        extra_store[101] = 35'h800;
        extra_store[102] = 35'h44;
        extra_store[103] = 35'h280000080;
        extra_store[104] = 35'h200200;
        extra_store[105] = 35'h280000013;
        extra_store[107] = 35'h13;
        extra_store[108] = 35'h80041;
        extra_store[109] = 35'h380000014;
        extra_store[110] = 35'h80040;
        extra_store[111] = 35'h80;
        extra_store[112] = 35'hc800;
        extra_store[113] = 35'h40;
        extra_store[114] = 35'h15;
        extra_store[115] = 35'h400;
        extra_store[117] = 35'h100000000;
        extra_store[118] = 35'h180000000;
        extra_store[120] = 35'h40;
        extra_store[121] = 35'h200200;
        extra_store[125] = 35'h100000000;
        extra_store[127] = 35'h100000040;
        extra_store[128] = 35'h6400040;
        extra_store[129] = 35'h100;
        extra_store[130] = 35'h40;
        extra_store[132] = 35'h100000000;
        extra_store[134] = 35'h280000040;
        extra_store[135] = 35'h200200;
        extra_store[138] = 35'h40;
        extra_store[139] = 35'h200200;
        extra_store[143] = 35'h40;
        extra_store[145] = 35'h180000040;
        extra_store[146] = 35'h180000000;
        extra_store[147] = 35'h7800040;
        extra_store[149] = 35'h112;
        extra_store[152] = 35'h6000040;
        extra_store[153] = 35'h6400040;
        extra_store[154] = 35'h5c00040;
        extra_store[155] = 35'h100300016;
        extra_store[156] = 35'h200200;
        extra_store[157] = 35'h48000017;
        extra_store[160] = 35'h80000000;
        extra_store[162] = 35'h200000013;
        extra_store[163] = 35'h300000000;
        extra_store[165] = 35'h4000018;
        extra_store[167] = 35'h8000000;
        extra_store[168] = 35'h80000;
        extra_store[169] = 35'h40;
        extra_store[172] = 35'h80040;
        extra_store[173] = 35'h13;
        extra_store[174] = 35'h13;
        extra_store[175] = 35'h200000013;
        extra_store[176] = 35'h1819;
        extra_store[177] = 35'h112;
        extra_store[179] = 35'h40;
        extra_store[181] = 35'h40;
        extra_store[182] = 35'h100000000;
        extra_store[184] = 35'h4c00058;
        extra_store[185] = 35'h5000058;
        extra_store[186] = 35'h4400058;
        extra_store[187] = 35'h4800058;
        extra_store[188] = 35'hda;
        extra_store[191] = 35'h8000;
        extra_store[192] = 35'hc040;
        extra_store[194] = 35'hc040;
        extra_store[195] = 35'h8040;
        extra_store[196] = 35'h200200;
        extra_store[197] = 35'h200000;
        extra_store[201] = 35'h100008000;
        extra_store[202] = 35'hc000;
        extra_store[203] = 35'h200200;
        extra_store[207] = 35'h100000000;
        extra_store[208] = 35'h180000000;
        extra_store[209] = 35'h100000000;
        extra_store[212] = 35'h100000000;
        extra_store[213] = 35'h38000000b;
        extra_store[215] = 35'h80019;
        extra_store[216] = 35'h100001c00;
        extra_store[218] = 35'h540001b;
        extra_store[219] = 35'h9c;
        extra_store[220] = 35'h40;
        extra_store[222] = 35'h20;
        extra_store[223] = 35'hc0;
        extra_store[224] = 35'h80;
        extra_store[225] = 35'h80;
        extra_store[226] = 35'h143d;
        extra_store[227] = 35'h130200;
        extra_store[230] = 35'h40;
        extra_store[231] = 35'h100;
        extra_store[232] = 35'h40;
        extra_store[235] = 35'h100;
        extra_store[237] = 35'h40;
        extra_store[240] = 35'h40;
        extra_store[242] = 35'h100000000;
        extra_store[245] = 35'h40;
        extra_store[247] = 35'h100000000;
        extra_store[249] = 35'h201e;
        extra_store[250] = 35'h40;
        extra_store[251] = 35'h40;
        extra_store[252] = 35'h1112;
        extra_store[253] = 35'h8000;
        extra_store[254] = 35'h280002400;
        extra_store[255] = 35'h200000;
        extra_store[256] = 35'h280000200;
        extra_store[257] = 35'h200000;
        extra_store[258] = 35'h200000000;
        extra_store[261] = 35'h80041;
        extra_store[262] = 35'h380000014;
        extra_store[263] = 35'h80000;
        extra_store[265] = 35'h200040;
        extra_store[267] = 35'h40;
        extra_store[269] = 35'h40;
        extra_store[270] = 35'h40;
        extra_store[271] = 35'h40;
        extra_store[272] = 35'h40;
        extra_store[273] = 35'h40;
        extra_store[274] = 35'h40;
        extra_store[275] = 35'h40;
        extra_store[277] = 35'h40;
        extra_store[278] = 35'h40;
        extra_store[279] = 35'h40;
    end

    always @(posedge clk) begin
        control_read <= store[address];
        extra_read   <= extra_store[address];
    end

    // The block RAM output is slow, so the word is held in flip-flops and
    // taken from there. Reset clears the strobes at once, as they act
    // outside the copy.
    always @(posedge clk or posedge rst)
        if (rst) begin
            control <= 36'd0;
            extra   <= 35'd0;
        end else if (load) begin
            control <= control_read;
            extra   <= extra_read;
        end

    assign {target, cond, inv, ra, ra_c, lane, lane_c, asrc, wmode, wa, wl, acc_we} = control;
    assign {op, msel, ev, rd, wr, rd_word, class_ld, fl_op, err_clr, call, retc, likely, ret, code} = extra;

    // Sparse fields
    always @* begin
        wa_c       = 1'd0;
        wl_c       = 1'd0;
        push_free  = 1'd0;
        pop_free   = 1'd0;
        pop_done   = 1'd0;
        pop_attn   = 1'd0;
        push_cont  = 1'd0;
        clr_rderr  = 1'd0;
        clr_cmd    = 1'd0;
        chunk_clr  = 1'd0;
        chunk_inc  = 1'd0;
        blk_set    = 1'd0;
        ready_set  = 1'd0;
        take_new   = 1'd0;
        take_ctrl  = 1'd0;
        resp       = 1'd0;
        probe      = 1'd0;
        cmd_done   = 1'd0;
        conn_reset = 1'd0;
        tail       = 1'd0;
        dispatch   = 1'd0;
        st         = 3'd0;
        conn_ld    = 2'd0;
        linger     = 2'd0;
        rel        = 1'd0;
        result     = 2'd0;
        hold       = 1'd0;
        case (code)
            5'd1: begin push_free = 1'd1; end
            5'd2: begin ready_set = 1'd1; end
            5'd3: begin dispatch = 1'd1; end
            5'd4: begin conn_reset = 1'd1; end
            5'd5: begin pop_done = 1'd1; end
            5'd6: begin st = 3'd4; end
            5'd7: begin push_free = 1'd1; linger = 2'd2; end
            5'd8: begin pop_attn = 1'd1; end
            5'd9: begin conn_ld = 2'd3; end
            5'd10: begin conn_ld = 2'd2; end
            5'd11: begin st = 3'd3; end
            5'd12: begin rel = 1'd1; hold = 1'd1; end
            5'd13: begin clr_rderr = 1'd1; end
            5'd14: begin clr_cmd = 1'd1; conn_ld = 2'd1; end
            5'd15: begin cmd_done = 1'd1; result = 2'd1; end
            5'd16: begin cmd_done = 1'd1; result = 2'd2; end
            5'd17: begin cmd_done = 1'd1; end
            5'd18: begin tail = 1'd1; end
            5'd19: begin wa_c = 1'd1; end
            5'd20: begin st = 3'd5; linger = 2'd1; end
            5'd21: begin take_ctrl = 1'd1; end
            5'd22: begin take_new = 1'd1; end
            5'd23: begin pop_free = 1'd1; end
            5'd24: begin resp = 1'd1; end
            5'd25: begin wl_c = 1'd1; end
            5'd26: begin chunk_clr = 1'd1; end
            5'd27: begin chunk_inc = 1'd1; rel = 1'd1; hold = 1'd1; end
            5'd28: begin blk_set = 1'd1; end
            5'd29: begin push_cont = 1'd1; end
            5'd30: begin probe = 1'd1; end
            default: ;
        endcase
    end

endmodule
