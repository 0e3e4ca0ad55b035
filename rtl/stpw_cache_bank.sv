// Cache bank

module stpw_cache_bank
  import stpw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Tag read of the request leaving S0
  input  logic                  lookup,
  input  logic [BANK_SET_W-1:0] lookup_set,

  // Way compare of the request in S1, captured for S2
  input  logic                  capture,
  input  logic [TAG_W-1:0]      s1_tag,

  // Hit and victim of the request in S2
  input  logic [BANK_SET_W-1:0] s2_set,
  output logic [3:0]            hit_ways,
  output logic [1:0]            victim_way,
  input  logic                  victim_used,

  // Data read of the hit way, S2 to S3, or of an update's known way
  input  logic                  read,
  input  logic                  update_read,
  input  logic [BANK_SET_W-1:0] update_read_set,
  input  logic [1:0]            update_read_way,
  output logic [511:0]          read_line,

  // Invalidate a way, one cycle after the store's S2
  input  logic                  invalidate,
  input  logic [BANK_SET_W-1:0] invalidate_set,
  input  logic [1:0]            invalidate_way,

  // Fill install
  input  logic                  fill,
  input  logic [BANK_SET_W-1:0] fill_set,
  input  logic [1:0]            fill_way,
  input  logic [TAG_W-1:0]      fill_tag,

  // Update write-back
  input  logic                  update,
  input  logic [BANK_SET_W-1:0] update_set,
  input  logic [1:0]            update_way,

  // Line written by a fill or an update
  input  logic [511:0]          write_line,

  // Write held in the write register
  output logic                  write_pending,
  output logic                  write_fill,
  output logic [BANK_SET_W-1:0] write_set,
  output logic [1:0]            write_way,
  output logic                  write_first,

  // Tag sweep
  input  logic                  sweep,
  input  logic [4:0]            sweep_index
);

  // Way compare and victim
  logic [3:0]   s1_hit_ways;
  logic [3:0]   hit_ways_q;
  logic [3:0]   way_valid_q;
  logic [1:0]   hit_way;
  logic [1:0]   round_robin_q;
  logic [GROUPS-1:0][45:0] tag_rdata_01;
  logic [GROUPS-1:0][45:0] tag_rdata_23;
  logic [GROUPS-1:0][511:0] pair0_rdata;
  logic [GROUPS-1:0][511:0] pair1_rdata;
  logic [45:0]  group_rdata_01;
  logic [45:0]  group_rdata_23;
  logic [511:0] group_pair0_rdata;
  logic [511:0] group_pair1_rdata;
  logic         read_any;
  logic         read_q;
  logic         read_pair_q;
  logic         output_clk;

  // Write register
  logic         write_load;
  logic         write_valid_q;
  logic         write_first_q;
  logic         write_update_q;
  logic [BANK_SET_W-1:0] write_set_q;
  logic [1:0]   write_way_q;
  logic [GROUPS-1:0][1:0] write_enable_q;
  logic [5:0]   write_addr_q;
  logic         write_clk;
  logic [511:0] write_data_q;

  // Tag write of this cycle
  logic         tag_write;
  logic [1:0]   tag_way;
  logic [BANK_SET_W-1:0] tag_set;
  logic [45:0]  tag_wdata;
  logic [45:0]  tag_wmask;

  function automatic logic group_of(input logic [BANK_SET_W-1:0] set);
    return (GROUPS > 1) ? set[BANK_SET_W-1] : 1'b0;
  endfunction

  // Compare the four ways in S1, straight from the tag outputs, so that S2 starts from registers
  assign s1_hit_ways[0] = group_rdata_01[22] && group_rdata_01[21:0] == s1_tag;
  assign s1_hit_ways[1] = group_rdata_01[45] && group_rdata_01[44:23] == s1_tag;
  assign s1_hit_ways[2] = group_rdata_23[22] && group_rdata_23[21:0] == s1_tag;
  assign s1_hit_ways[3] = group_rdata_23[45] && group_rdata_23[44:23] == s1_tag;

  always_ff @(posedge clk) begin
    if (capture) begin
      hit_ways_q <= s1_hit_ways;
      way_valid_q <= {group_rdata_23[45], group_rdata_23[22], group_rdata_01[45], group_rdata_01[22]};
    end
  end

  assign hit_ways = hit_ways_q;
  assign hit_way = {hit_ways_q[3] || hit_ways_q[2], hit_ways_q[3] || hit_ways_q[1]};

  // Victim: the first invalid way, else the next in turn
  always_comb begin
    victim_way = round_robin_q;
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid_q[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
    end
    else if (victim_used) begin
      round_robin_q <= round_robin_q + 2'd1;
    end
  end

  // Load the write register from the shared write line. A hit read goes first to keep the hit
  // latency, but a write that a read has kept back goes first in the next cycle, and the hit that
  // wants the bank then waits in S2. No write waits behind more than one read.
  assign write_load = fill || update;
  assign read_any = read || update_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first_q <= 1'b0;
    end
    else begin
      write_first_q <= write_valid_q && read_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end
    else if (write_load) begin
      write_valid_q <= 1'b1;
    end
    else if (!read_any) begin
      write_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_update_q <= update;
      write_set_q <= fill ? fill_set : update_set;
      write_way_q <= fill ? fill_way : update_way;
      write_addr_q <= fill ? {fill_way[0], fill_set[4:0]} : {update_way[0], update_set[4:0]};
      for (int g = 0; g < GROUPS; g++) begin
        write_enable_q[g][0] <= group_of(fill ? fill_set : update_set) == 1'(g) && !(fill ? fill_way[1] : update_way[1]);
        write_enable_q[g][1] <= group_of(fill ? fill_set : update_set) == 1'(g) && (fill ? fill_way[1] : update_way[1]);
      end
    end
  end

  stpw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_line;
  end

  assign write_pending = write_valid_q;
  assign write_first = write_first_q;
  assign write_fill = write_valid_q && !write_update_q;
  assign write_set = write_set_q;
  assign write_way = write_way_q;

  // Tag writes: sweep, then invalidate, then fill. A fill writes its tag when it loads the write
  // register, and a lookup of its set is sent back from S1 until the data is in the macros.
  assign tag_write = invalidate || fill;
  assign tag_way = invalidate ? invalidate_way : fill_way;
  assign tag_set = invalidate ? invalidate_set : fill_set;
  assign tag_wdata = sweep ? '0 : invalidate ? '0 : {1'b1, fill_tag, 1'b1, fill_tag};
  assign tag_wmask = sweep ? '1 : invalidate ? (tag_way[0] ? 46'h2000_0000_0000 : 46'h0000_0040_0000)
                                             : (tag_way[0] ? 46'h3FFF_FF80_0000 : 46'h0000_007F_FFFF);

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic       group_tag;
    logic [1:0] pair_read;
    logic [1:0] pair_update;
    logic [1:0] pair_enable;
    logic [5:0] data_addr;

    assign group_tag = tag_write && group_of(tag_set) == 1'(g);

    // Select the hit read, else the held write
    assign pair_read[0] = group_of(s2_set) == 1'(g) && !hit_way[1];
    assign pair_read[1] = group_of(s2_set) == 1'(g) && hit_way[1];
    assign pair_update[0] = group_of(update_read_set) == 1'(g) && !update_read_way[1];
    assign pair_update[1] = group_of(update_read_set) == 1'(g) && update_read_way[1];
    assign pair_enable = read ? pair_read : update_read ? pair_update : (write_valid_q ? write_enable_q[g] : 2'b00);
    assign data_addr = read ? {hit_way[0], s2_set[4:0]}
                     : update_read ? {update_read_way[0], update_read_set[4:0]} : write_addr_q;

    stpw_regfile_32x46 u_tag_ways01 (
      .clk   (clk),
      .ren   (lookup && group_of(lookup_set) == 1'(g)),
      .raddr (lookup_set[4:0]),
      .rdata (tag_rdata_01[g]),
      .wen   (sweep || (group_tag && !tag_way[1])),
      .waddr (sweep ? sweep_index : tag_set[4:0]),
      .wdata (tag_wdata),
      .wmask (tag_wmask)
    );

    stpw_regfile_32x46 u_tag_ways23 (
      .clk   (clk),
      .ren   (lookup && group_of(lookup_set) == 1'(g)),
      .raddr (lookup_set[4:0]),
      .rdata (tag_rdata_23[g]),
      .wen   (sweep || (group_tag && tag_way[1])),
      .waddr (sweep ? sweep_index : tag_set[4:0]),
      .wdata (tag_wdata),
      .wmask (tag_wmask)
    );

    stpw_ram_64x256 u_data_pair0_lo (
      .clk   (clk),
      .ce    (pair_enable[0]),
      .we    (!read_any),
      .addr  (data_addr),
      .wdata (write_data_q[255:0]),
      .rdata (pair0_rdata[g][255:0])
    );

    stpw_ram_64x256 u_data_pair0_hi (
      .clk   (clk),
      .ce    (pair_enable[0]),
      .we    (!read_any),
      .addr  (data_addr),
      .wdata (write_data_q[511:256]),
      .rdata (pair0_rdata[g][511:256])
    );

    stpw_ram_64x256 u_data_pair1_lo (
      .clk   (clk),
      .ce    (pair_enable[1]),
      .we    (!read_any),
      .addr  (data_addr),
      .wdata (write_data_q[255:0]),
      .rdata (pair1_rdata[g][255:0])
    );

    stpw_ram_64x256 u_data_pair1_hi (
      .clk   (clk),
      .ce    (pair_enable[1]),
      .we    (!read_any),
      .addr  (data_addr),
      .wdata (write_data_q[511:256]),
      .rdata (pair1_rdata[g][511:256])
    );
  end

  // Select the group that was read
  if (GROUPS > 1) begin : gen_group_select
    logic lookup_group_q;
    logic read_group_q;

    always_ff @(posedge clk) begin
      if (lookup) begin
        lookup_group_q <= group_of(lookup_set);
      end
      if (read_any) begin
        read_group_q <= group_of(read ? s2_set : update_read_set);
      end
    end

    assign group_rdata_01 = tag_rdata_01[lookup_group_q];
    assign group_rdata_23 = tag_rdata_23[lookup_group_q];
    assign group_pair0_rdata = pair0_rdata[read_group_q];
    assign group_pair1_rdata = pair1_rdata[read_group_q];
  end
  else begin : gen_one_group
    assign group_rdata_01 = tag_rdata_01[0];
    assign group_rdata_23 = tag_rdata_23[0];
    assign group_pair0_rdata = pair0_rdata[0];
    assign group_pair1_rdata = pair1_rdata[0];
  end

  // Register the line read at the previous edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end
    else begin
      read_q <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    if (read_any) begin
      read_pair_q <= read ? hit_way[1] : update_read_way[1];
    end
  end

  stpw_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_line <= read_pair_q ? group_pair1_rdata : group_pair0_rdata;
  end

  // No lookup uses tags read at the edge of a write to the same word
  assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> !$past(lookup && (sweep || tag_write && tag_set == lookup_set)))
    else $error("lookup used tags read during a write to the same word");

  // Nor does it keep a way compare made before a tag write to its set
  assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> !(tag_write && tag_set == $past(lookup_set)))
    else $error("lookup kept a way compare across a tag write to its set");

  // Port checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill && update))
        else $error("fill and update loaded into the write register at one edge");
      assert (!(write_load && write_valid_q && read_any))
        else $error("write register loaded while its write waits");
      assert (!(write_first_q && (read_any || !write_valid_q)))
        else $error("write kept from the macros a second time");
      assert (!(read && update_read))
        else $error("hit read and update read at one edge");
      assert (!(read && write_valid_q && !write_update_q && write_way_q == hit_way && write_set_q == s2_set))
        else $error("hit read of a line whose fill is still in the write register");
      assert (!(sweep && (invalidate || fill)) && !(invalidate && fill))
        else $error("two tag writes in one bank at one edge");
      assert (!read || |hit_ways_q)
        else $error("data read without a hit");
      assert (!read || $countones(hit_ways_q) <= 1)
        else $error("line held in two ways");
    end
  end

endmodule
