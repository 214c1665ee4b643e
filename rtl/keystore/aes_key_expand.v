// ============================================================================
// aes_key_expand.v : iterative AES-256 key expansion, two S-boxes
// ============================================================================
// Key expansion of FIPS 197, 5.2 with Nk = 8. The window holds w[i-8] in its
// top word and w[i-1] in its bottom word. SubWord runs two bytes a cycle, so
// a word with SubWord takes 2 cycles and any other word 1.

module aes_key_expand (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [255:0] key,
    output reg          busy,

    output reg          round_key_valid,
    output reg  [3:0]   round_key_index,
    output reg  [127:0] round_key
);

    // ------------------------------------------------------------------------
    // S-box, FIPS 197 Figure 7, entry 8'h00 first
    // ------------------------------------------------------------------------
    localparam [2047:0] SBOX = {
        128'h637C777BF26B6FC53001672BFED7AB76,
        128'hCA82C97DFA5947F0ADD4A2AF9CA472C0,
        128'hB7FD9326363FF7CC34A5E5F171D83115,
        128'h04C723C31896059A071280E2EB27B275,
        128'h09832C1A1B6E5AA0523BD6B329E32F84,
        128'h53D100ED20FCB15B6ACBBE394A4C58CF,
        128'hD0EFAAFB434D338545F9027F503C9FA8,
        128'h51A3408F929D38F5BCB6DA2110FFF3D2,
        128'hCD0C13EC5F974417C4A77E3D645D1973,
        128'h60814FDC222A908846EEB814DE5E0BDB,
        128'hE0323A0A4906245CC2D3AC629195E479,
        128'hE7C8376D8DD54EA96C56F4EA657AAE08,
        128'hBA78252E1CA6B4C6E8DD741F4BBD8B8A,
        128'h703EB5664803F60E613557B986C11D9E,
        128'hE1F8981169D98E949B1E87E9CE5528DF,
        128'h8CA1890DBFE6426841992D0FB054BB16
    };

    // ------------------------------------------------------------------------
    // Word step
    // ------------------------------------------------------------------------
    // Words 0 to 7 are the key itself. The window rotates through them once
    // with a zero temp, so every round key, the first two included, leaves
    // through the same path. Each step also loads the SubWord input of the
    // next word, rotated when that word needs RotWord.
    reg [255:0] window;
    reg [5:0]   word;
    reg         sub_first;
    reg [31:0]  sub_input;
    reg [15:0]  sub_high;
    reg [7:0]   rcon;

    function [7:0] sbox;
        input [7:0] value;
        begin
            sbox = SBOX[(8'd255 - value) * 8 +: 8];
        end
    endfunction

    wire        loading  = (word[5:3] == 3'd0);
    wire        with_rot = !loading && (word[2:0] == 3'd0);
    wire        with_sub = !loading && (word[1:0] == 2'd0);
    wire        next_rot = (word[2:0] == 3'd7);

    // The high half of SubWord is registered in the first cycle, and the low
    // half, shifted up by then, goes through the same two S-boxes in the step.
    wire [15:0] sub_pair = {sbox(sub_input[31:24]), sbox(sub_input[23:16])};
    wire [31:0] sub_word = {sub_high, sub_pair};
    wire [31:0] temp     = loading   ? 32'd0 :
                           !with_sub ? window[31:0] :
                           with_rot  ? sub_word ^ {rcon, 24'd0} : sub_word;
    wire [31:0] new_word = window[255:224] ^ temp;

    wire step      = busy && !(with_sub && sub_first);
    wire emit      = step && (word[1:0] == 2'd3);
    wire last_word = step && (word == 6'd59);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            word            <= 6'd0;
            sub_first       <= 1'b1;
            rcon            <= 8'h01;
            round_key_valid <= 1'b0;
            round_key_index <= 4'd0;
        end else begin
            round_key_valid <= emit;
            round_key_index <= word[5:2];

            if (start) begin
                busy      <= 1'b1;
                word      <= 6'd0;
                sub_first <= 1'b1;
                rcon      <= 8'h01;
            end else if (step) begin
                sub_first <= 1'b1;
                word      <= word + 6'd1;
                if (with_rot)
                    rcon <= {rcon[6:0], 1'b0};
                if (last_word)
                    busy <= 1'b0;
            end else if (busy) begin
                sub_first <= 1'b0;
            end
        end
    end

    // Every key register is cleared when the expansion ends, and the round
    // key output holds a key only in its valid cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window    <= 256'd0;
            sub_input <= 32'd0;
            sub_high  <= 16'd0;
        end else if (last_word) begin
            window    <= 256'd0;
            sub_input <= 32'd0;
            sub_high  <= 16'd0;
        end else if (start) begin
            window <= key;
        end else if (step) begin
            window    <= {window[223:0], new_word};
            sub_input <= next_rot ? {new_word[23:0], new_word[31:24]} : new_word;
        end else if (busy) begin
            sub_input <= {sub_input[15:0], 16'd0};
            sub_high  <= sub_pair;
        end
    end

    always @(posedge clk) begin
        if (emit)
            round_key <= {window[95:0], new_word};
        else
            round_key <= 128'd0;
    end

endmodule
