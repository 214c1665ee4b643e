// ============================================================================
// frame_pattern.vh : self-describing test frame contents
// ============================================================================
// Word 0 names the class and frame number, word 1 the length in words, and
// the rest follow from both, so a sink can check any frame it receives.

function [31:0] mix32;
    input [31:0] value;
    reg   [31:0] x;
    begin
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB_352D;
        x = x ^ (x >> 15);
        x = x * 32'h846C_A68B;
        x = x ^ (x >> 16);
        mix32 = x;
    end
endfunction

function integer frame_length;
    input integer class_index;
    input integer frame;
    reg   [31:0]  h;
    begin
        h = mix32({class_index[7:0], frame[23:0]});
        if (h[3:0] == 4'd0)
            frame_length = 1044;
        else
            frame_length = 2 + ({8'd0, h[31:8]} % 150);
    end
endfunction

function [31:0] frame_word;
    input integer class_index;
    input integer frame;
    input integer index;
    begin
        if (index == 0)
            frame_word = {class_index[7:0], frame[23:0]};
        else if (index == 1)
            frame_word = frame_length(class_index, frame);
        else
            frame_word = mix32({class_index[7:0], frame[23:0]} ^ mix32(index));
    end
endfunction

function [7:0] frame_end_flags;
    input integer class_index;
    input integer frame;
    reg   [31:0]  h;
    begin
        h = mix32(~{class_index[7:0], frame[23:0]});
        case (h[1:0])
            2'd1:    frame_end_flags = 8'h04;
            2'd2:    frame_end_flags = 8'h08;
            default: frame_end_flags = 8'h00;
        endcase
    end
endfunction
