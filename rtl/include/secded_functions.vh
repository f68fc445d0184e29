// ============================================================================
// secded_functions.vh  SECDED code-size and bit-position functions
// ============================================================================

// Codeword position (1-based) of data bit n, skipping the powers of two.
function integer secded_position;
    input integer n;
    integer position;
    integer remaining;
    begin
        position  = 0;
        remaining = n + 1;
        while (remaining > 0) begin
            position = position + 1;
            if ((position & (position - 1)) != 0)
                remaining = remaining - 1;
        end
        secded_position = position;
    end
endfunction
