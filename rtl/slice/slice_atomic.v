// Sync atomic unit

module slice_atomic (
    input  [3:0]  op,
    input  [63:0] value,
    input  [63:0] data,
    input  [63:0] cmp,
    output [63:0] result,
    output        changed,
    output        equal
);

    localparam [3:0] OP_STORE = 4'd1;
    localparam [3:0] OP_ADD   = 4'd2;
    localparam [3:0] OP_AND   = 4'd3;
    localparam [3:0] OP_OR    = 4'd4;
    localparam [3:0] OP_XOR   = 4'd5;
    localparam [3:0] OP_SWAP  = 4'd6;
    localparam [3:0] OP_CAS   = 4'd7;
    localparam [3:0] OP_SMIN  = 4'd8;
    localparam [3:0] OP_SMAX  = 4'd9;
    localparam [3:0] OP_UMIN  = 4'd10;
    localparam [3:0] OP_UMAX  = 4'd11;

    // Add with a Kogge-Stone carry tree, so the adder does not depend on
    // how synthesis maps a plain + operator
    reg [63:0] generate_bits;
    reg [63:0] propagate_bits;
    integer    distance;
    integer    bit_index;

    always @(*) begin
        generate_bits  = value & data;
        propagate_bits = value ^ data;
        for (distance = 1; distance < 64; distance = distance * 2)
            for (bit_index = 63; bit_index >= distance; bit_index = bit_index - 1) begin
                generate_bits[bit_index]  = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index-distance]);
                propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-distance];
            end
    end

    wire [63:0] sum = value ^ data ^ {generate_bits[62:0], 1'b0};

    // Compare data with value in a tree, most significant half first
    reg [63:0] below_bits;
    reg [63:0] same_bits;

    always @(*) begin
        below_bits = ~data & value;
        same_bits  = ~(data ^ value);
        for (distance = 1; distance < 64; distance = distance * 2)
            for (bit_index = 0; bit_index + distance < 64; bit_index = bit_index + 2 * distance) begin
                below_bits[bit_index] = below_bits[bit_index+distance] | (same_bits[bit_index+distance] & below_bits[bit_index]);
                same_bits[bit_index]  = same_bits[bit_index+distance] & same_bits[bit_index];
            end
    end

    // Shared comparisons
    wire        data_equal   = value == data;
    wire        cmp_equal    = value == cmp;
    wire        data_below   = below_bits[0];
    wire        data_above   = ~data_below & ~data_equal;
    wire        signs_differ = data[63] ^ value[63];
    wire        data_below_signed = signs_differ ? data[63] : data_below;
    wire        data_above_signed = signs_differ ? value[63] : data_above;
    wire        data_zero    = ~|data;

    // Select the new value
    reg [63:0] new_value;

    always @(*) begin
        case (op)
            OP_STORE: new_value = data;
            OP_ADD:   new_value = sum;
            OP_AND:   new_value = value & data;
            OP_OR:    new_value = value | data;
            OP_XOR:   new_value = value ^ data;
            OP_SWAP:  new_value = data;
            OP_CAS:   new_value = cmp_equal ? data : value;
            OP_SMIN:  new_value = data_below_signed ? data : value;
            OP_SMAX:  new_value = data_above_signed ? data : value;
            OP_UMIN:  new_value = data_below ? data : value;
            OP_UMAX:  new_value = data_above ? data : value;
            default:  new_value = value;
        endcase
    end

    // Derive the change flag from the operands, in parallel with the adder
    reg value_changed;

    always @(*) begin
        case (op)
            OP_STORE: value_changed = ~data_equal;
            OP_ADD:   value_changed = ~data_zero;
            OP_AND:   value_changed = |(value & ~data);
            OP_OR:    value_changed = |(data & ~value);
            OP_XOR:   value_changed = ~data_zero;
            OP_SWAP:  value_changed = ~data_equal;
            OP_CAS:   value_changed = cmp_equal & ~data_equal;
            OP_SMIN:  value_changed = data_below_signed;
            OP_SMAX:  value_changed = data_above_signed;
            OP_UMIN:  value_changed = data_below;
            OP_UMAX:  value_changed = data_above;
            default:  value_changed = 1'b0;
        endcase
    end

    assign result  = new_value;
    assign changed = value_changed;
    assign equal   = data_equal;

endmodule
