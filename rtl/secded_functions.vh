// SEC-DED (39,32) code shared by the encoder and the decoder.

// A slice is {overall parity, check[5:0], data[31:0]}. Data bit i takes the
// i-th Hamming position from 1 to 38 that is not a power of two (3, 5, 6, 7,
// 9 and so on), and check bit j covers the data bits whose position has bit j
// set. The overall parity makes the whole slice even.
localparam [191:0] SECDED_POSITIONS = 192'h9a59238a17de75c6da6585d65544d244f38d30b2891c6143;    // 6 bits a data bit
localparam [191:0] SECDED_MASKS     = {32'hfc000000, 32'h03fff800, 32'h03fc07f0,
                                       32'he3c3c78e, 32'h9b33366d, 32'h56aaad5b};           // check 5 to 0

function [5:0] secded_checks;
    input [31:0] data;
    integer j;
    begin
        for (j = 0; j < 6; j = j + 1)
            secded_checks[j] = ^(data & SECDED_MASKS[32 * j +: 32]);
    end
endfunction

function [38:0] secded_encode;
    input [31:0] data;
    reg   [5:0]  checks;
    begin
        checks = secded_checks(data);
        secded_encode = {^{checks, data}, checks, data};
    end
endfunction

// Returns {parity error, syndrome[5:0]}
function [6:0] secded_syndrome;
    input [38:0] slice;
    begin
        secded_syndrome = {^slice, slice[37:32] ^ secded_checks(slice[31:0])};
    end
endfunction

// Returns {uncorrectable, corrected, data[31:0]}
function [33:0] secded_correct;
    input [31:0] data;
    input [6:0]  syndrome;
    integer i;
    reg   [31:0] fixed;
    reg          single;
    begin
        single = syndrome[6];
        for (i = 0; i < 32; i = i + 1)
            fixed[i] = data[i] ^ (single && (syndrome[5:0] == SECDED_POSITIONS[6 * i +: 6]));
        secded_correct = {(!single && (syndrome[5:0] != 6'd0)) || (single && (syndrome[5:0] > 6'd38)),
                          single && (syndrome[5:0] <= 6'd38),
                          fixed};
    end
endfunction
