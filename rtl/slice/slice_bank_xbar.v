// Data bank crossbar

module slice_bank_xbar (
    input  wire [7:0] access0_bank,
    input  wire access0_write,
    input  wire [7:0] access0_row,
    input  wire [63:0] access0_wdata,
    input  wire [7:0] access1_bank,
    input  wire access1_write,
    input  wire [7:0] access1_row,
    input  wire [63:0] access1_wdata,

    input  wire [7:0] merge0_bank,
    input  wire [7:0] merge0_row,
    input  wire [63:0] merge0_data,
    input  wire [7:0] merge0_mask,
    input  wire [7:0] merge1_bank,
    input  wire [7:0] merge1_row,
    input  wire [63:0] merge1_data,
    input  wire [7:0] merge1_mask,

    input  wire [7:0] fill_request,
    input  wire [63:0] fill_row,
    input  wire [511:0] fill_data,
    output wire [7:0] fill_grant,

    input  wire [7:0] read0_bank,
    input  wire [7:0] read1_bank,
    output wire [63:0] read0_data,
    output wire [63:0] read1_data,

    output wire [7:0] bank_en,
    output wire [7:0] bank_write,
    output wire [63:0] bank_addr,
    output wire [511:0] bank_wdata,
    input  wire [511:0] bank_rdata
);

    wire [63:0] read0_part [0:7];
    wire [63:0] read1_part [0:7];
    wire [7:0] old0_bank;
    wire [7:0] old1_bank;
    wire [63:0] old0_word;
    wire [63:0] old1_word;
    wire [63:0] merged0;
    wire [63:0] merged1;

    // A port reads its bank for a load or for the merge of a partial store,
    // never both in one cycle, so one read multiplexer per port serves both.
    assign old0_bank = read0_bank | merge0_bank;
    assign old1_bank = read1_bank | merge1_bank;

    genvar b;
    genvar i;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire use0;
            wire use1;
            wire use_merge;
            wire use_fill;

            // pick the owner of the bank
            assign use0 = access0_bank[b];
            assign use1 = access1_bank[b];
            assign use_merge = merge0_bank[b] | merge1_bank[b];
            assign use_fill = fill_request[b] & ~use0 & ~use1 & ~use_merge;
            assign fill_grant[b] = use_fill;

            // drive the macro
            assign bank_en[b] = use0 | use1 | use_merge | fill_request[b];
            assign bank_write[b] = (use0 & access0_write) | (use1 & access1_write) | use_merge | use_fill;
            assign bank_addr[8*b +: 8] = ({8{use0}} & access0_row)
                                       | ({8{use1}} & access1_row)
                                       | ({8{merge0_bank[b]}} & merge0_row)
                                       | ({8{merge1_bank[b]}} & merge1_row)
                                       | ({8{use_fill}} & fill_row[8*b +: 8]);
            assign bank_wdata[64*b +: 64] = ({64{use0}} & access0_wdata)
                                          | ({64{use1}} & access1_wdata)
                                          | ({64{merge0_bank[b]}} & merged0)
                                          | ({64{merge1_bank[b]}} & merged1)
                                          | ({64{use_fill}} & fill_data[64*b +: 64]);

            // select the old word for each port
            assign read0_part[b] = {64{old0_bank[b]}} & bank_rdata[64*b +: 64];
            assign read1_part[b] = {64{old1_bank[b]}} & bank_rdata[64*b +: 64];
        end
    endgenerate

    assign old0_word = read0_part[0] | read0_part[1] | read0_part[2] | read0_part[3]
                     | read0_part[4] | read0_part[5] | read0_part[6] | read0_part[7];
    assign old1_word = read1_part[0] | read1_part[1] | read1_part[2] | read1_part[3]
                     | read1_part[4] | read1_part[5] | read1_part[6] | read1_part[7];

    // merge a partial store into the word read two cycles earlier
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_byte
            assign merged0[8*i +: 8] = merge0_mask[i] ? merge0_data[8*i +: 8] : old0_word[8*i +: 8];
            assign merged1[8*i +: 8] = merge1_mask[i] ? merge1_data[8*i +: 8] : old1_word[8*i +: 8];
        end
    endgenerate

    assign read0_data = old0_word;
    assign read1_data = old1_word;

endmodule
