typedef struct packed {
  logic [2:0] chunk_pass;
  logic [7:0] destination;
  logic [7:0] slot;
  logic [7:0] weight;
} agg_edge_t;

class agg_random;

  logic [63:0] state;

  function new(logic [63:0] seed);
    state = seed == 0 ? 64'd1 : seed;
  endfunction

  function int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function int range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(next() % span);
  endfunction

  function logic [511:0] beat();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = next();
    return value;
  endfunction

endclass

// bit-exact reference of the tile, fed with the beats that the tile accepts
class agg_scoreboard;

  localparam int LANES = 32;

  logic [255:0] window_rows [2][256];
  bit           window_written [2][256];
  int           fill_half;
  int           read_half;
  bit           fill_fresh;

  bit           slot_open [2];
  int           slot_chunks [2];
  int           slot_shift [2];
  int           slot_destinations [2];
  int           slot_shards_left [2];
  int           slot_number [2];
  logic [23:0]  sums [2][256][LANES];
  int           interval_order[$];
  int           intervals_opened;

  int           parse_state;
  int           payload_left;
  int           block_done;
  logic [511:0] block_header;

  logic [255:0] expected_q[$];
  int           expected_tag_q[$];
  longint       edges_taken;
  longint       headers_dropped;
  string        problems[$];

  function new();
    intervals_opened = 0;
    edges_taken = 0;
    headers_dropped = 0;
    restart();
  endfunction

  // arithmetic right shift, round half to even, saturate to INT8
  static function logic [7:0] scale(logic [23:0] total, int shift);
    int value;
    int quotient;
    int remainder;
    int half;
    value = int'($signed(total));
    quotient = value;
    if (shift > 0) begin
      quotient = value >>> shift;
      remainder = value & ((1 << shift) - 1);
      half = 1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return quotient[7:0];
  endfunction

  function void restart();
    parse_state = 0;
    payload_left = 0;
    fill_half = 0;
    read_half = 0;
    fill_fresh = 1'b1;
    slot_open[0] = 1'b0;
    slot_open[1] = 1'b0;
    interval_order.delete();
  endfunction

  function void release_intervals();
    int parity;
    int rows;
    logic [255:0] beat;
    while (interval_order.size() > 0 && slot_shards_left[interval_order[0]] == 0) begin
      parity = interval_order.pop_front();
      rows = slot_destinations[parity] * slot_chunks[parity];
      for (int row = 0; row < rows; row++) begin
        for (int lane = 0; lane < LANES; lane++)
          beat[8*lane +: 8] = scale(sums[parity][row][lane], slot_shift[parity]);
        expected_q.push_back(beat);
        expected_tag_q.push_back(slot_number[parity] * 65536 + row);
      end
      slot_open[parity] = 1'b0;
    end
  endfunction

  function void open_interval(logic [511:0] header);
    int parity;
    int shards;
    int occupied;
    parity = int'(header[4]);
    if (slot_open[parity])
      problems.push_back("bench: CONFIG for a slot whose interval has edges outstanding");
    shards = int'(header[29:24]) + 1;
    occupied = 0;
    for (int k = 0; k < shards; k++)
      occupied += int'(header[128 + k]);
    slot_open[parity] = 1'b1;
    slot_chunks[parity] = int'(header[10:8]) + 1;
    slot_shift[parity] = int'(header[15:12]);
    slot_destinations[parity] = int'(header[23:16]) + 1;
    slot_shards_left[parity] = occupied;
    slot_number[parity] = intervals_opened;
    intervals_opened++;
    if (slot_destinations[parity] * slot_chunks[parity] > 256)
      problems.push_back("bench: D*C over 256");
    for (int row = 0; row < 256; row++)
      for (int lane = 0; lane < LANES; lane++)
        sums[parity][row][lane] = '0;
    interval_order.push_back(parity);
    release_intervals();
  endfunction

  function void apply_edge(int parity, int chunk_pass, logic [31:0] word);
    int destination;
    int slot;
    int row;
    int merge_row;
    int weight;
    logic [255:0] elements;
    destination = int'(word[7:0]);
    slot = int'(word[15:8]);
    weight = int'($signed(word[23:16]));
    row = slot * slot_chunks[parity] + chunk_pass;
    merge_row = destination * slot_chunks[parity] + chunk_pass;
    if (destination >= slot_destinations[parity] || chunk_pass >= slot_chunks[parity] || row > 255
        || !window_written[read_half][row]) begin
      problems.push_back($sformatf("bench: edge d=%0d s=%0d pass %0d outside its interval or shard", destination, slot, chunk_pass));
      return;
    end
    elements = window_rows[read_half][row];
    for (int lane = 0; lane < LANES; lane++)
      sums[parity][merge_row][lane] = sums[parity][merge_row][lane] + 24'(weight * int'($signed(elements[8*lane +: 8])));
  endfunction

  function void take(logic [511:0] beat);
    int kind;
    int rows;
    int count;
    int parity;
    int row;
    case (parse_state)
      0: begin
        kind = int'(beat[3:0]);
        if (kind == 1) begin
          open_interval(beat);
        end else if (kind == 2) begin
          block_header = beat;
          block_done = 0;
          payload_left = (int'(beat[20:16]) + 2) / 2;
          parse_state = 1;
          if (fill_fresh) begin
            for (int k = 0; k < 256; k++)
              window_written[fill_half][k] = 1'b0;
            fill_fresh = 1'b0;
          end
        end else if (kind == 3) begin
          if (!slot_open[int'(beat[4])])
            problems.push_back("bench: EDGE block for a parity with no open interval");
          block_header = beat;
          block_done = 0;
          payload_left = (int'(beat[23:16]) + 16) / 16;
          parse_state = 2;
          edges_taken += longint'(beat[23:16]) + 1;
        end else begin
          headers_dropped++;
        end
      end
      1: begin
        rows = int'(block_header[20:16]) + 1;
        for (int part = 0; part < 2; part++) begin
          if (block_done < rows) begin
            row = (int'(block_header[15:8]) + block_done) & 255;
            window_rows[fill_half][row] = beat[256*part +: 256];
            window_written[fill_half][row] = 1'b1;
            block_done++;
          end
        end
        payload_left--;
        if (payload_left == 0) begin
          parse_state = 0;
          if (block_header[24]) begin
            fill_half = 1 - fill_half;
            fill_fresh = 1'b1;
          end
        end
      end
      default: begin
        count = int'(block_header[23:16]) + 1;
        parity = int'(block_header[4]);
        for (int m = 0; m < 16; m++) begin
          if (block_done < count && slot_open[parity])
            apply_edge(parity, int'(block_header[10:8]), beat[32*m +: 32]);
          block_done++;
        end
        payload_left--;
        if (payload_left == 0) begin
          parse_state = 0;
          if (block_header[24] && block_header[25] && slot_open[parity]) begin
            read_half = 1 - read_half;
            slot_shards_left[parity]--;
            if (slot_shards_left[parity] < 0)
              problems.push_back("bench: more shards than the occupancy holds");
            release_intervals();
          end
        end
      end
    endcase
  endfunction

endclass

// packets of one stream segment: intervals and shards are built, then composed into beats
class agg_stream;

  localparam int LANES = 32;

  agg_random    random;

  logic [511:0] pool[$];
  int           block_first[$];
  int           block_beats[$];
  int           shard_interval[$];
  int           shard_feature_block[$];
  int           shard_feature_blocks[$];
  int           shard_edge_block[$];
  int           shard_edge_blocks[$];
  int           interval_config_block[$];
  bit           interval_early[$];

  int           build_parity;
  int           build_chunks;
  int           build_shift;
  int           build_destinations;
  int           build_shards;
  logic [63:0]  build_occupancy;
  int           next_parity;

  logic [255:0] stage_rows[$];
  agg_edge_t    stage_edges[$];
  agg_edge_t    coarse_edges[$];
  int           target [LANES];

  int           feature_rows_low;
  int           feature_rows_high;
  int           edge_block_low;
  int           edge_block_high;
  int           junk_header_percent;
  bit           shuffle_blocks;
  bit           rotate_rows;
  bit           junk_fill;
  bit           random_ignored;
  bit           features_first;

  logic [512:0] beats[$];
  string        problems[$];

  function new(logic [63:0] seed);
    random = new(seed);
    next_parity = 0;
    default_knobs();
  endfunction

  function void default_knobs();
    feature_rows_low = 32;
    feature_rows_high = 32;
    edge_block_low = 128;
    edge_block_high = 128;
    junk_header_percent = 0;
    shuffle_blocks = 1'b0;
    rotate_rows = 1'b0;
    junk_fill = 1'b0;
    random_ignored = 1'b0;
    features_first = 1'b0;
  endfunction

  function void random_knobs();
    feature_rows_low = 1;
    feature_rows_high = 32;
    edge_block_low = 1;
    edge_block_high = 96;
    shuffle_blocks = 1'b1;
    rotate_rows = 1'b1;
    junk_fill = 1'b1;
  endfunction

  function void clear();
    pool.delete();
    block_first.delete();
    block_beats.delete();
    shard_interval.delete();
    shard_feature_block.delete();
    shard_feature_blocks.delete();
    shard_edge_block.delete();
    shard_edge_blocks.delete();
    interval_config_block.delete();
    interval_early.delete();
  endfunction

  function int open_block();
    block_first.push_back(pool.size());
    block_beats.push_back(0);
    return block_first.size() - 1;
  endfunction

  function void put_beat(logic [511:0] beat);
    int last;
    last = block_beats.size() - 1;
    pool.push_back(beat);
    block_beats[last] = block_beats[last] + 1;
  endfunction

  function logic [255:0] random_row(int magnitude);
    logic [255:0] row;
    for (int lane = 0; lane < LANES; lane++)
      row[8*lane +: 8] = 8'(random.range(-magnitude, magnitude - 1));
    return row;
  endfunction

  function logic [255:0] flat_row(int value);
    logic [255:0] row;
    for (int lane = 0; lane < LANES; lane++)
      row[8*lane +: 8] = 8'(value);
    return row;
  endfunction

  function agg_edge_t make_edge(int chunk_pass, int destination, int slot, int weight);
    agg_edge_t item;
    item.chunk_pass = 3'(chunk_pass);
    item.destination = 8'(destination);
    item.slot = 8'(slot);
    item.weight = 8'(weight);
    return item;
  endfunction

  function void add_edge(int chunk_pass, int destination, int slot, int weight);
    stage_edges.push_back(make_edge(chunk_pass, destination, slot, weight));
  endfunction

  function int random_weight();
    return random.range(-128, 127);
  endfunction

  function void stage_clear();
    stage_rows.delete();
    stage_edges.delete();
  endfunction

  function void add_random_rows(int count, int magnitude);
    for (int row = 0; row < count; row++)
      stage_rows.push_back(random_row(magnitude));
  endfunction

  function void stage_random(int chunks, int destinations, int slots, int degree_low, int degree_high,
                             int absent_percent, int magnitude, bit same_passes);
    int first;
    int pass_zero;
    stage_clear();
    add_random_rows(slots * chunks, magnitude);
    pass_zero = 0;
    for (int chunk_pass = 0; chunk_pass < chunks; chunk_pass++) begin
      first = stage_edges.size();
      if (chunk_pass > 0 && same_passes) begin
        for (int k = 0; k < pass_zero; k++)
          add_edge(chunk_pass, int'(stage_edges[k].destination), int'(stage_edges[k].slot), int'($signed(stage_edges[k].weight)));
      end else begin
        for (int destination = 0; destination < destinations; destination++) begin
          if (random.range(0, 99) < absent_percent)
            continue;
          repeat (random.range(degree_low, degree_high))
            add_edge(chunk_pass, destination, random.range(0, slots - 1), random_weight());
        end
      end
      if (stage_edges.size() == first)
        add_edge(chunk_pass, random.range(0, destinations - 1), random.range(0, slots - 1), random_weight());
      if (chunk_pass == 0)
        pass_zero = stage_edges.size();
    end
  endfunction

  function void begin_interval(int chunks, int shift, int destinations, int shards);
    build_parity = next_parity;
    next_parity = 1 - next_parity;
    build_chunks = chunks;
    build_shift = shift;
    build_destinations = destinations;
    build_shards = shards;
    build_occupancy = '0;
    interval_config_block.push_back(-1);
    interval_early.push_back(1'b0);
  endfunction

  function void commit_shard(int index);
    int rows;
    int count;
    int position;
    int size;
    int swap;
    int rotation;
    int first_row;
    int order[$];
    int starts[$];
    int sizes[$];
    int pass_edges[$];
    logic [511:0] header;
    logic [511:0] beat;
    agg_edge_t item;

    build_occupancy[index] = 1'b1;
    shard_interval.push_back(interval_config_block.size() - 1);

    // feature blocks
    rows = stage_rows.size();
    position = 0;
    while (position < rows) begin
      size = random.range(feature_rows_low, feature_rows_high);
      if (size > rows - position)
        size = rows - position;
      starts.push_back(position);
      sizes.push_back(size);
      order.push_back(order.size());
      position += size;
    end
    if (shuffle_blocks) begin
      for (int k = order.size() - 1; k > 0; k--) begin
        position = random.range(0, k);
        swap = order[k];
        order[k] = order[position];
        order[position] = swap;
      end
    end
    rotation = rotate_rows && rows == 256 ? random.range(0, 255) : 0;
    shard_feature_block.push_back(block_first.size());
    shard_feature_blocks.push_back(order.size());
    for (int k = 0; k < order.size(); k++) begin
      first_row = (starts[order[k]] + rotation) & 255;
      size = sizes[order[k]];
      header = '0;
      header[3:0] = 4'd2;
      header[4] = random_ignored ? 1'(random.next()) : 1'(build_parity);
      header[15:8] = 8'(first_row);
      header[20:16] = 5'(size - 1);
      header[24] = k == order.size() - 1;
      header[37:32] = random_ignored ? 6'(random.next()) : 6'(index);
      void'(open_block());
      put_beat(header);
      for (int j = 0; j < size; j += 2) begin
        beat = '0;
        beat[255:0] = stage_rows[(first_row + j) & 255];
        if (j + 1 < size)
          beat[511:256] = stage_rows[(first_row + j + 1) & 255];
        else if (junk_fill)
          beat[511:256] = random.beat()[255:0];
        put_beat(beat);
      end
    end

    // edge blocks, pass by pass
    shard_edge_block.push_back(block_first.size());
    count = 0;
    for (int chunk_pass = 0; chunk_pass < build_chunks; chunk_pass++) begin
      pass_edges.delete();
      for (int k = 0; k < stage_edges.size(); k++)
        if (int'(stage_edges[k].chunk_pass) == chunk_pass)
          pass_edges.push_back(k);
      if (pass_edges.size() == 0)
        problems.push_back("bench: a pass with no edge");
      position = 0;
      while (position < pass_edges.size()) begin
        size = random.range(edge_block_low, edge_block_high);
        if (size > 256)
          size = 256;
        if (size > pass_edges.size() - position)
          size = pass_edges.size() - position;
        header = '0;
        header[3:0] = 4'd3;
        header[4] = 1'(build_parity);
        header[10:8] = 3'(chunk_pass);
        header[23:16] = 8'(size - 1);
        header[24] = position + size == pass_edges.size();
        header[25] = chunk_pass == build_chunks - 1;
        header[37:32] = 6'(index);
        void'(open_block());
        put_beat(header);
        for (int b = 0; b < (size + 15) / 16; b++) begin
          beat = junk_fill ? random.beat() : '0;
          for (int m = 0; m < 16 && 16 * b + m < size; m++) begin
            item = stage_edges[pass_edges[position + 16 * b + m]];
            beat[32*m +: 32] = {8'h00, item.weight, item.slot, item.destination};
          end
          put_beat(beat);
        end
        position += size;
        count++;
      end
    end
    shard_edge_blocks.push_back(count);
  endfunction

  function void end_interval(logic [63:0] extra_occupancy);
    logic [511:0] header;
    header = '0;
    header[3:0] = 4'd1;
    header[4] = 1'(build_parity);
    header[10:8] = 3'(build_chunks - 1);
    header[15:12] = 4'(build_shift);
    header[23:16] = 8'(build_destinations - 1);
    header[29:24] = 6'(build_shards - 1);
    header[63:32] = random.next();
    header[95:64] = random.next();
    header[103:96] = 8'(random.next());
    header[191:128] = build_occupancy | extra_occupancy;
    interval_config_block[interval_config_block.size() - 1] = open_block();
    put_beat(header);
  endfunction

  function void random_interval(int chunks, int shift, int destinations, int shards, int occupied_percent,
                                int slots, int degree_low, int degree_high, int absent_percent);
    begin_interval(chunks, shift, destinations, shards);
    for (int index = 0; index < shards; index++) begin
      if (random.range(0, 99) >= occupied_percent && !(index == shards - 1 && build_occupancy == 0))
        continue;
      stage_random(chunks, destinations, slots, degree_low, degree_high, absent_percent, 128, random.range(0, 3) != 0);
      commit_shard(index);
    end
    end_interval('0);
  endfunction

  function void empty_interval(int chunks, int destinations, int shards, logic [63:0] extra_occupancy);
    begin_interval(chunks, random.range(0, 15), destinations, shards);
    end_interval(extra_occupancy);
  endfunction

  function void early_config();
    interval_early[interval_early.size() - 1] = 1'b1;
  endfunction

  // composition into beats
  function void emit_junk_header();
    logic [511:0] beat;
    beat = random.beat();
    beat[3:0] = 4'(random.range(0, 12));
    if (beat[3:0] != 0)
      beat[3:0] = beat[3:0] + 4'd3;
    beats.push_back({1'b0, beat});
  endfunction

  function void emit_block(int id);
    for (int b = 0; b < block_beats[id]; b++)
      beats.push_back({1'b0, pool[block_first[id] + b]});
    if (junk_header_percent > 0 && random.range(0, 99) < junk_header_percent)
      repeat (random.range(1, 3))
        emit_junk_header();
  endfunction

  function void emit_config(int interval);
    emit_block(interval_config_block[interval]);
  endfunction

  function void emit_features(int shard);
    for (int k = 0; k < shard_feature_blocks[shard]; k++)
      emit_block(shard_feature_block[shard] + k);
  endfunction

  function void emit_edge_block(int shard, int number);
    emit_block(shard_edge_block[shard] + number);
  endfunction

  function void emit_edges(int shard);
    for (int k = 0; k < shard_edge_blocks[shard]; k++)
      emit_block(shard_edge_block[shard] + k);
  endfunction

  // the next shard's FEATURE blocks are spread over the current shard's EDGE blocks
  function void compose();
    int shards;
    int intervals;
    int next_config;
    int upto;
    int edge_count;
    int feature_count;
    int fed;
    bit last_of_interval;
    shards = shard_interval.size();
    intervals = interval_config_block.size();
    next_config = 0;
    if (shards == 0) begin
      for (int interval = 0; interval < intervals; interval++)
        emit_config(interval);
      clear();
      return;
    end
    if (features_first)
      emit_features(0);
    while (next_config <= shard_interval[0]) begin
      emit_config(next_config);
      next_config++;
    end
    if (!features_first)
      emit_features(0);
    for (int shard = 0; shard < shards; shard++) begin
      last_of_interval = shard == shards - 1 || shard_interval[shard + 1] != shard_interval[shard];
      upto = shard == shards - 1 ? intervals - 1 : shard_interval[shard + 1];
      edge_count = shard_edge_blocks[shard];
      feature_count = shard + 1 < shards ? shard_feature_blocks[shard + 1] : 0;
      fed = 0;
      for (int b = 0; b < edge_count; b++) begin
        if (last_of_interval && b == edge_count - 1 && next_config <= upto && interval_early[next_config]) begin
          emit_config(next_config);
          next_config++;
        end
        emit_edge_block(shard, b);
        while (fed < feature_count && (fed * edge_count) / feature_count <= b) begin
          emit_block(shard_feature_block[shard + 1] + fed);
          fed++;
        end
      end
      if (last_of_interval) begin
        while (next_config <= upto) begin
          emit_config(next_config);
          next_config++;
        end
      end
    end
    clear();
  endfunction

  // directed sums: each lane's target is reached with products of a row of -128 and of fine rows
  function void solve_targets(int destination, bit split);
    int low;
    int high;
    int center;
    int count;
    int coarse_weight;
    int base;
    int fine_edges;
    int degree;
    int value;
    bit any_unit;
    int unit [LANES];
    int fine [LANES];
    int reached [LANES];
    logic [255:0] row;

    low = target[0];
    high = target[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (target[lane] < low)
        low = target[lane];
      if (target[lane] > high)
        high = target[lane];
    end
    center = low / 2 + high / 2;
    if (center >= 0) begin
      count = (center + 8192) / 16384;
      coarse_weight = -128;
      base = count * 16384;
    end else begin
      count = (8128 - center) / 16256;
      coarse_weight = 127;
      base = -count * 16256;
    end
    for (int k = 0; k < count; k++) begin
      if (split)
        coarse_edges.push_back(make_edge(0, destination, 0, coarse_weight));
      else
        add_edge(0, destination, 0, coarse_weight);
    end

    fine_edges = 0;
    any_unit = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      value = target[lane] - base;
      unit[lane] = value % 127;
      if (unit[lane] > 63)
        unit[lane] -= 127;
      if (unit[lane] < -63)
        unit[lane] += 127;
      fine[lane] = (value - unit[lane]) / 127;
      reached[lane] = base + unit[lane];
      any_unit |= unit[lane] != 0;
      if ((fine[lane] + 126) / 127 > fine_edges)
        fine_edges = (fine[lane] + 126) / 127;
      if ((126 - fine[lane]) / 127 > fine_edges)
        fine_edges = (126 - fine[lane]) / 127;
    end
    for (int k = 0; k < fine_edges; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value = fine[lane] > 127 ? 127 : fine[lane] < -127 ? -127 : fine[lane];
        fine[lane] -= value;
        reached[lane] += 127 * value;
        row[8*lane +: 8] = 8'(value);
      end
      add_edge(0, destination, stage_rows.size(), 127);
      stage_rows.push_back(row);
    end
    if (any_unit) begin
      for (int lane = 0; lane < LANES; lane++)
        row[8*lane +: 8] = 8'(unit[lane]);
      add_edge(0, destination, stage_rows.size(), 1);
      stage_rows.push_back(row);
    end

    degree = count + fine_edges + int'(any_unit);
    if (degree > 256)
      problems.push_back($sformatf("bench: target row for destination %0d needs %0d edges", destination, degree));
    for (int lane = 0; lane < LANES; lane++)
      if (reached[lane] != target[lane] || fine[lane] != 0)
        problems.push_back($sformatf("bench: target %0d reached as %0d", target[lane], reached[lane]));
  endfunction

  function void fill_targets(int base, int offsets[$], int spread);
    for (int lane = 0; lane < LANES; lane++)
      target[lane] = base + (lane < offsets.size() ? offsets[lane] : random.range(-spread, spread));
  endfunction

  function void scale_interval(int shift);
    int step;
    int half;
    bit split;
    int offsets[$];
    logic [255:0] fine_rows[$];
    agg_edge_t fine_list[$];

    step = 1 << shift;
    half = step / 2;
    split = shift >= 7;
    begin_interval(1, shift, 8, split ? 2 : 1);
    stage_clear();
    coarse_edges.delete();
    if (!split)
      stage_rows.push_back(flat_row(-128));

    // ties, ties less one and ties plus one near zero
    offsets = '{0, 1, -1, half, -half, half - 1, half + 1, -half - 1, -half + 1, step, -step, step - 1, -step + 1,
                step + half, -step - half, step + half - 1, step + half + 1, -step - half + 1, -step - half - 1,
                2 * step + half, -2 * step - half, 2 * step, -2 * step, 3 * step + half, -3 * step - half,
                3 * step + half - 1, -3 * step - half + 1};
    fill_targets(0, offsets, 3 * step);
    solve_targets(0, split);

    if (shift < 15) begin
      // around the saturation points 127 and -128
      offsets = '{-half - 1, -half, -half + 1, -1, 0, 1, half - 1, half, half + 1, step - 1, step, step + 1,
                  step + half - 1, step + half, step + half + 1, -step, -step - half, 2 * step, -step + 1};
      fill_targets(127 * step, offsets, step);
      solve_targets(1, split);
      offsets = '{-half - 1, -half, -half + 1, -1, 0, 1, half - 1, half, half + 1, -step - 1, -step, -step + 1,
                  step - 1, step, step + 1, step + half, -step - half, step - half, -2 * step};
      fill_targets(-128 * step, offsets, step);
      solve_targets(2, split);
      offsets.delete();
      fill_targets(random.range(-100, 100) * step, offsets, 2 * step);
      solve_targets(3, split);
    end else begin
      // at shift 15 the degree limit leaves room for 255 products of 16384 and one small edge
      offsets = '{-2, -1, 0, 1, 2};
      fill_targets(253 * 16384, offsets, 63);
      solve_targets(1, split);
      fill_targets(255 * 16384, offsets, 63);
      solve_targets(2, split);
      offsets.delete();
      fill_targets(256 * 16384, offsets, 0);
      solve_targets(3, split);
      fill_targets(-256 * 16256, offsets, 0);
      solve_targets(4, split);
      offsets = '{-1, 0, 1};
      fill_targets(-254 * 16256, offsets, 63);
      solve_targets(5, split);
    end

    if (split) begin
      fine_rows = stage_rows;
      fine_list = stage_edges;
      stage_clear();
      stage_rows.push_back(flat_row(-128));
      stage_edges = coarse_edges;
      commit_shard(0);
      stage_rows = fine_rows;
      stage_edges = fine_list;
      commit_shard(1);
    end else begin
      commit_shard(0);
    end
    end_interval('0);
  endfunction

endclass

module penghu_agg_tb;

  localparam int LANES = 32;
  localparam longint STALL_LIMIT = 6000;
  localparam int ERROR_LIMIT = 8;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int TABLE_WORDS = 3000;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready;
  logic [15:0]  scan_out;

  penghu_agg dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state
  string         test_name;
  longint        cycle;
  int            error_count;
  string         first_error;
  event          ticked;
  agg_scoreboard board;
  agg_stream     stream;
  agg_random     noise;

  function automatic void report_error(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == 0)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    error_count++;
  endfunction

  function automatic void collect_problems();
    while (board.problems.size() > 0)
      report_error(board.problems.pop_front());
    while (stream.problems.size() > 0)
      report_error(stream.problems.pop_front());
  endfunction

  function automatic void finish_bench();
    collect_problems();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s, first at %s", error_count, test_name, first_error);
      $error("%s", first_error);
    end
    $finish;
  endfunction

  // ports: sender, downstream buffer, reset and checks
  logic [512:0] send_q[$];
  bit           offered;
  logic [512:0] offered_item;
  int           send_percent;
  bit           board_enabled;

  bit           backpressure;
  int           drain_percent;
  int           stall_per_mille;
  int           stall_left;
  int           sink_level;
  bit           ready_minus1;
  bit           ready_minus2;

  bit           reset_request;
  bit           hold_until_ready;
  bit           reset_low_before;
  bit           in_reset_sequence;
  longint       reset_start;
  longint       reset_end;
  bit           checks_live;
  bit           have_last;
  logic [255:0] last_beat;

  longint       beats_in;
  longint       beats_out;
  longint       first_in_cycle;
  longint       last_out_cycle;
  bit           transfer_now;
  bit           out_beat_now;

  function automatic void compare_beat();
    logic [255:0] wanted;
    int tag;
    int lane;
    if (board.expected_q.size() == 0) begin
      report_error($sformatf("result beat with none due: %h", out_data));
      return;
    end
    wanted = board.expected_q.pop_front();
    tag = board.expected_tag_q.pop_front();
    if (out_data !== wanted) begin
      lane = 0;
      while (lane < LANES - 1 && out_data[8*lane +: 8] === wanted[8*lane +: 8])
        lane++;
      report_error($sformatf("interval %0d row %0d lane %0d: expected %0d, seen %0d (beat expected %h, seen %h)",
                             tag / 65536, tag % 65536, lane, $signed(wanted[8*lane +: 8]), $signed(out_data[8*lane +: 8]),
                             wanted, out_data));
    end
  endfunction

  function automatic void drive_reset();
    rst_n = reset_request;
    if (!reset_request && !reset_low_before) begin
      reset_start = cycle;
      reset_end = -1;
      in_reset_sequence = 1'b1;
      board.restart();
    end
    if (reset_request && reset_low_before && in_reset_sequence)
      reset_end = cycle;
    reset_low_before = !reset_request;
  endfunction

  function automatic void check_ports();
    out_beat_now = 1'b0;

    // reset window
    if (in_reset_sequence && cycle == reset_start + 3) begin
      board.expected_q.delete();
      board.expected_tag_q.delete();
      have_last = 1'b0;
      checks_live = 1'b1;
    end
    if (!checks_live)
      return;
    if ($isunknown(in_ready) || $isunknown(out_valid))
      report_error($sformatf("in_ready %b or out_valid %b unknown after reset", in_ready, out_valid));
    if (in_reset_sequence && cycle >= reset_start + 3) begin
      if (out_valid !== 1'b0)
        report_error($sformatf("out_valid high at t+%0d of a reset", cycle - reset_start));
      if (in_ready !== 1'b0) begin
        if (reset_end < 0 || cycle < reset_end + 3)
          report_error($sformatf("in_ready high at t+%0d of a reset, before u+3", cycle - reset_start));
        else
          $display("in_ready high again at u+%0d", cycle - reset_end);
        in_reset_sequence = 1'b0;
      end
      return;
    end

    // result stream
    if (out_valid === 1'b1) begin
      out_beat_now = 1'b1;
      if (!ready_minus2)
        report_error("out_valid high although out_ready was low two cycles before");
      sink_level++;
      if (sink_level > 4)
        report_error("downstream buffer overflow");
      compare_beat();
      last_beat = out_data;
      have_last = 1'b1;
      beats_out++;
      last_out_cycle = cycle;
    end else if (have_last && !in_reset_sequence && out_data !== last_beat) begin
      report_error("out_data changed while out_valid was low");
    end
  endfunction

  function automatic void drive_out_ready();
    bit ready;
    if (!backpressure) begin
      sink_level = 0;
      ready = 1'b1;
    end else begin
      if (sink_level > 0 && noise.range(0, 99) < drain_percent)
        sink_level--;
      if (stall_left > 0)
        stall_left--;
      else if (noise.range(0, 999) < stall_per_mille)
        stall_left = noise.range(1, 12);
      ready = sink_level <= 2 && stall_left == 0;
    end
    out_ready = ready;
    ready_minus2 = ready_minus1;
    ready_minus1 = ready;
  endfunction

  function automatic void drive_ingest();
    transfer_now = 1'b0;
    if (!offered && !(hold_until_ready && in_reset_sequence) && send_q.size() > 0 && noise.range(0, 99) < send_percent) begin
      offered = 1'b1;
      offered_item = send_q.pop_front();
    end
    in_valid = offered;
    in_data = offered ? offered_item[511:0] : noise.beat();
    if (offered && in_ready === 1'b1) begin
      transfer_now = 1'b1;
      offered = 1'b0;
      beats_in++;
      if (first_in_cycle < 0)
        first_in_cycle = cycle;
      if (offered_item[512])
        board_enabled = 1'b0;
      if (board_enabled && !in_reset_sequence)
        board.take(offered_item[511:0]);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    drive_reset();
    check_ports();
    drive_out_ready();
    drive_ingest();
    collect_problems();
    if (cycle > WATCHDOG_CYCLES) begin
      report_error("watchdog: run too long");
      finish_bench();
    end
    if (error_count >= ERROR_LIMIT)
      finish_bench();
    -> ticked;
  end

  // run control
  task automatic wait_cycles(int count);
    repeat (count) @(ticked);
  endtask

  function automatic void queue_stream();
    while (stream.beats.size() > 0)
      send_q.push_back(stream.beats.pop_front());
    collect_problems();
  endfunction

  // the first beat is offered in the first cycle with rst_n high
  function automatic void start_stream();
    stream.compose();
    queue_stream();
    reset_request = 1'b1;
  endfunction

  task automatic run_stream();
    longint quiet;
    quiet = 0;
    while (send_q.size() > 0 || offered) begin
      @(ticked);
      quiet = transfer_now || out_beat_now ? 0 : quiet + 1;
      if (quiet > STALL_LIMIT) begin
        report_error($sformatf("stream stalled with %0d beats unsent, in_ready %b", send_q.size() + int'(offered), in_ready));
        finish_bench();
      end
    end
    drain();
  endtask

  task automatic drain();
    longint quiet;
    quiet = 0;
    while (board.expected_q.size() > 0 || board.interval_order.size() > 0) begin
      @(ticked);
      quiet = out_beat_now ? 0 : quiet + 1;
      if (quiet > STALL_LIMIT) begin
        report_error($sformatf("%0d result beats missing, %0d intervals without all their edges",
                               board.expected_q.size(), board.interval_order.size()));
        finish_bench();
      end
    end
    wait_cycles(64);
    if (board.parse_state != 0)
      report_error("bench: stream ended inside a packet");
  endtask

  // reset is low in cycles t to u-1; the caller queues the next stream at u-1
  task automatic hold_reset(int length);
    reset_request = 1'b0;
    wait_cycles(length);
    send_q.delete();
    offered = 1'b0;
    board_enabled = 1'b1;
  endtask

  function automatic void measure_start();
    board.edges_taken = 0;
    first_in_cycle = -1;
  endfunction

  function automatic real measured_rate(string figure);
    longint cycles;
    real rate;
    cycles = last_out_cycle - first_in_cycle + 1;
    rate = 32.0 * real'(board.edges_taken) / real'(cycles);
    $display("%0d edge passes in %0d cycles", board.edges_taken, cycles);
    $display("FIGURE %s %0.2f", figure, rate);
    return rate;
  endfunction

  logic [23:0] table_words [TABLE_WORDS];

  function automatic void check_scale_table();
    int cases;
    logic [7:0] seen;
    for (int k = 0; k < TABLE_WORDS; k++)
      table_words[k] = 24'hFFFFFF;
    $readmemh("tests/cases/scale_vectors.hex", table_words);
    cases = 0;
    while (3 * cases + 2 < TABLE_WORDS && table_words[3 * cases + 1] <= 24'd15) begin
      seen = agg_scoreboard::scale(table_words[3 * cases], int'(table_words[3 * cases + 1]));
      if (seen !== table_words[3 * cases + 2][7:0])
        report_error($sformatf("scale table: sum %h shift %0d gives %h, the table has %h", table_words[3 * cases],
                               table_words[3 * cases + 1], seen, table_words[3 * cases + 2][7:0]));
      cases++;
    end
    $display("scale table: %0d cases checked", cases);
    if (cases < 100)
      report_error($sformatf("scale table: only %0d cases read", cases));
  endfunction

  // runs
  task automatic run_workload();
    int first_shards[5] = '{0, 1, 3, 4, 6};
    int second_shards[4] = '{0, 2, 3, 5};
    real rate;
    longint cycles;
    stream.rotate_rows = 1'b1;
    stream.begin_interval(1, 8, 256, 8);
    foreach (first_shards[k]) begin
      stream.stage_random(1, 256, 256, 8, 12, 0, 128, 1'b1);
      stream.commit_shard(first_shards[k]);
    end
    stream.end_interval('0);
    stream.begin_interval(1, 7, 256, 6);
    foreach (second_shards[k]) begin
      stream.stage_random(1, 256, 256, 8, 12, 0, 128, 1'b1);
      stream.commit_shard(second_shards[k]);
    end
    stream.end_interval('0);
    start_stream();
    measure_start();
    run_stream();
    cycles = last_out_cycle - first_in_cycle + 1;
    $display("FIGURE cycles %0d", cycles);
    rate = measured_rate("macs_per_cycle");
    if (rate < 28.0)
      report_error($sformatf("%0.2f MACs per cycle, below 28", rate));
    if (cycles < 20000)
      report_error($sformatf("only %0d measured cycles", cycles));
  endtask

  task automatic run_lengths();
    stream.random_knobs();
    stream.begin_interval(2, 9, 128, 3);
    stream.stage_random(2, 128, 128, 0, 8, 15, 128, 1'b1);
    stream.commit_shard(0);
    stream.stage_random(2, 128, 128, 0, 8, 15, 128, 1'b1);
    stream.commit_shard(2);
    stream.end_interval('0);
    stream.begin_interval(4, 8, 64, 2);
    stream.stage_random(4, 64, 64, 1, 6, 10, 128, 1'b0);
    stream.commit_shard(0);
    stream.stage_random(4, 64, 64, 1, 6, 10, 128, 1'b0);
    stream.commit_shard(1);
    stream.end_interval('0);
    stream.begin_interval(8, 6, 32, 4);
    stream.stage_random(8, 32, 32, 1, 8, 10, 64, 1'b1);
    stream.commit_shard(1);
    stream.stage_random(8, 32, 32, 1, 8, 10, 64, 1'b1);
    stream.commit_shard(3);
    stream.end_interval('0);
    stream.begin_interval(2, 3, 10, 1);
    stream.stage_random(2, 10, 20, 1, 4, 0, 16, 1'b1);
    stream.commit_shard(0);
    stream.end_interval('0);
    stream.begin_interval(8, 10, 32, 2);
    stream.stage_random(8, 32, 8, 0, 3, 30, 128, 1'b0);
    stream.commit_shard(1);
    stream.end_interval('0);
    start_stream();
    run_stream();
  endtask

  task automatic run_backpressure();
    int chunks;
    stream.random_knobs();
    send_percent = 55;
    backpressure = 1'b1;
    drain_percent = 45;
    stall_per_mille = 30;
    for (int interval = 0; interval < 16; interval++) begin
      chunks = 1 << stream.random.range(0, 2);
      if (interval == 5 || interval == 11)
        stream.empty_interval(chunks, stream.random.range(4, 256 / chunks), 3, '0);
      else
        stream.random_interval(chunks, stream.random.range(4, 10), stream.random.range(8, 96 / chunks), stream.random.range(1, 5),
                               60, stream.random.range(4, 64 / chunks), 0, 6, 10);
    end
    start_stream();
    run_stream();
  endtask

  task automatic run_scale();
    int shifts[9] = '{0, 1, 2, 3, 7, 8, 12, 14, 15};
    check_scale_table();
    stream.edge_block_low = 1;
    stream.edge_block_high = 256;
    foreach (shifts[k])
      stream.scale_interval(shifts[k]);
    start_stream();
    run_stream();
  endtask

  task automatic reset_segment(int intervals);
    for (int interval = 0; interval < intervals; interval++)
      stream.random_interval(stream.random.range(1, 2), stream.random.range(3, 8), stream.random.range(8, 32),
                             stream.random.range(1, 3), 70, stream.random.range(8, 32), 1, 4, 10);
  endtask

  task automatic reset_when_busy(int length, int beats_before, bit with_results);
    longint waited;
    longint first_in;
    longint first_out;
    waited = 0;
    first_in = beats_in;
    first_out = beats_out;
    do begin
      @(ticked);
      waited++;
      if (waited > 40000 || send_q.size() == 0) begin
        report_error("bench: no cycle with both streams busy before the reset");
        finish_bench();
      end
    end while (!(transfer_now && beats_in - first_in > longint'(beats_before) && (!with_results || out_beat_now && beats_out - first_out > 4)));
    $display("reset at cycle %0d for %0d cycles, %0d beats in and %0d out since the last one", cycle + 1, length,
             beats_in - first_in, beats_out - first_out);
    hold_reset(length);
  endtask

  task automatic run_reset();
    stream.edge_block_low = 8;
    stream.edge_block_high = 48;
    stream.feature_rows_low = 4;
    stream.feature_rows_high = 16;

    // both streams busy
    reset_segment(12);
    start_stream();
    reset_when_busy(4, 60, 1'b1);

    // a FEATURE block offered at u
    stream.features_first = 1'b1;
    reset_segment(12);
    start_stream();
    reset_when_busy(3, 60, 1'b1);

    // the shortest reset while one-edge runs are in flight, then a stream over all 256 merge rows
    stream.features_first = 1'b0;
    for (int round = 0; round < 3; round++) begin
      stream.begin_interval(1, 6, 256, 1);
      stream.stage_random(1, 256, 64, 1, 2, 0, 128, 1'b1);
      stream.commit_shard(0);
      stream.end_interval('0);
      start_stream();
      reset_when_busy(3, 40 + 8 * round, 1'b0);
    end

    // the shortest reset at several points of a shard's edges, with the next shard's rows already written
    for (int round = 0; round < 4; round++) begin
      stream.begin_interval(1, 6, 64, 4);
      for (int index = 0; index < 4; index++) begin
        stream.stage_random(1, 64, 16, 3, 6, 0, 128, 1'b1);
        stream.commit_shard(index);
      end
      stream.end_interval('0);
      start_stream();
      reset_when_busy(3, 30 + 23 * round, 1'b0);
    end

    // result beats held back by out_ready
    backpressure = 1'b1;
    drain_percent = 50;
    stall_per_mille = 30;
    reset_segment(8);
    start_stream();
    reset_when_busy(5, 40, 1'b1);
    backpressure = 1'b0;

    // in the middle of a FEATURE block
    stream.feature_rows_low = 32;
    stream.feature_rows_high = 32;
    stream.random_interval(1, 5, 64, 2, 100, 256, 1, 2, 0);
    start_stream();
    reset_when_busy(3, 40, 1'b0);
    stream.feature_rows_low = 4;
    stream.feature_rows_high = 16;

    // a CONFIG offered at u, after a reset that meets the ingest alone
    reset_segment(10);
    start_stream();
    reset_when_busy(6, 60, 1'b0);

    // resets of one and two cycles while one-edge runs are in flight, each
    // followed by a stream over all 256 merge rows that runs to its end; the
    // number of intervals after each reset varies, so the interval cut by
    // the reset takes both parities. beats accepted before t+3 are lost, so
    // the sender waits for in_ready to rise
    hold_until_ready = 1'b1;
    for (int length = 1; length <= 2; length++) begin
      for (int round = 0; round < 3; round++) begin
        stream.begin_interval(1, 6, 256, 1);
        stream.stage_random(1, 256, 64, 1, 2, 0, 128, 1'b1);
        stream.commit_shard(0);
        stream.end_interval('0);
        start_stream();
        reset_when_busy(length, 40 + 8 * round, 1'b0);
        for (int interval = 0; interval <= round; interval++)
          stream.random_interval(1, 6, 256, 2, 100, 32, 1, 2, 0);
        start_stream();
        run_stream();
      end
    end
    hold_until_ready = 1'b0;

    reset_segment(4);
    stream.random_interval(1, 6, 256, 2, 100, 32, 1, 2, 0);
    start_stream();
    run_stream();
  endtask

  task automatic run_review_runs();
    stream.edge_block_low = 4;
    stream.edge_block_high = 12;
    stream.feature_rows_low = 2;
    stream.feature_rows_high = 8;

    // one destination in both passes at F = 64
    stream.begin_interval(2, 4, 8, 1);
    stream.stage_clear();
    stream.add_random_rows(12, 128);
    for (int chunk_pass = 0; chunk_pass < 2; chunk_pass++)
      for (int slot = 0; slot < 5; slot++)
        stream.add_edge(chunk_pass, 3, slot, stream.random_weight());
    stream.commit_shard(0);
    stream.end_interval('0);

    // intervals with D = 1 back to back
    for (int interval = 0; interval < 5; interval++) begin
      stream.begin_interval(interval == 2 ? 2 : 1, stream.random.range(4, 8), 1, interval == 4 ? 3 : 2);
      for (int index = interval == 4 ? 1 : 0; index < (interval == 4 ? 2 : 1 + interval % 2); index++) begin
        stream.stage_random(interval == 2 ? 2 : 1, 1, 4, 1, 3, 0, 128, 1'b1);
        stream.commit_shard(index);
      end
      stream.end_interval('0);
    end

    // two one-edge runs to destination 12 across a shard boundary
    stream.begin_interval(1, 6, 16, 2);
    stream.stage_random(1, 10, 16, 2, 4, 0, 128, 1'b1);
    stream.add_edge(0, 12, 7, stream.random_weight());
    stream.commit_shard(0);
    stream.stage_clear();
    stream.add_random_rows(2, 128);
    stream.add_edge(0, 12, 1, stream.random_weight());
    stream.add_edge(0, 13, 0, stream.random_weight());
    stream.add_edge(0, 13, 1, stream.random_weight());
    stream.add_edge(0, 15, 0, stream.random_weight());
    stream.commit_shard(1);
    stream.end_interval('0);
    start_stream();

    // one-edge runs to destination 5 in shards 0 to 5; shard k+2's rows follow shard k's last EDGE block
    stream.begin_interval(1, 5, 8, 6);
    stream.stage_random(1, 5, 8, 2, 3, 0, 128, 1'b1);
    stream.add_edge(0, 5, 6, stream.random_weight());
    stream.commit_shard(0);
    for (int index = 1; index < 5; index++) begin
      stream.stage_clear();
      stream.add_random_rows(1, 128);
      stream.add_edge(0, 5, 0, stream.random_weight());
      stream.commit_shard(index);
    end
    stream.stage_clear();
    stream.add_random_rows(2, 128);
    stream.add_edge(0, 5, 1, stream.random_weight());
    stream.add_edge(0, 6, 0, stream.random_weight());
    stream.add_edge(0, 7, 1, stream.random_weight());
    stream.commit_shard(5);
    stream.end_interval('0);
    stream.emit_config(0);
    stream.emit_features(0);
    for (int b = 0; b < stream.shard_edge_blocks[0]; b++) begin
      stream.emit_edge_block(0, b);
      if (b == 0)
        stream.emit_features(1);
    end
    for (int shard = 1; shard < 6; shard++) begin
      if (shard + 1 < 6)
        stream.emit_features(shard + 1);
      stream.emit_edges(shard);
    end
    stream.clear();
    queue_stream();

    // the same at F = 64 with one edge in each pass; the stream ends with no packet after it
    stream.begin_interval(2, 3, 4, 3);
    for (int index = 0; index < 3; index++) begin
      stream.stage_clear();
      stream.add_random_rows(2, 128);
      stream.add_edge(0, 2, 0, stream.random_weight());
      stream.add_edge(1, 2, 0, stream.random_weight());
      stream.commit_shard(index);
    end
    stream.end_interval('0);
    start_stream();
    run_stream();

    // two runs to destination 200 across a shard boundary wait in the flush
    // queue until the previous interval's readout has read row 200, so the
    // merge takes them one cycle apart while the row still holds that sum
    stream.begin_interval(1, 9, 256, 1);
    stream.stage_clear();
    stream.add_random_rows(4, 128);
    for (int slot = 0; slot < 4; slot++)
      stream.add_edge(0, 200, slot, stream.random_weight());
    stream.commit_shard(0);
    stream.end_interval('0);
    stream.begin_interval(1, 5, 256, 2);
    stream.stage_clear();
    stream.add_random_rows(2, 8);
    stream.add_edge(0, 200, 0, stream.random_weight());
    stream.add_edge(0, 200, 1, stream.random_weight());
    stream.commit_shard(0);
    stream.stage_clear();
    stream.add_random_rows(2, 8);
    stream.add_edge(0, 200, 1, stream.random_weight());
    stream.add_edge(0, 201, 0, stream.random_weight());
    stream.commit_shard(1);
    stream.end_interval('0);
    start_stream();
    run_stream();
  endtask

  task automatic run_review_empty();
    stream.edge_block_low = 16;
    stream.edge_block_high = 48;

    // an empty interval opens the stream and another sits between two live ones
    stream.empty_interval(1, 3, 2, '0);
    stream.random_interval(1, 7, 32, 3, 70, 32, 2, 6, 0);
    stream.empty_interval(2, 20, 4, '0);
    stream.random_interval(2, 7, 16, 2, 100, 16, 1, 5, 0);

    // the CONFIG of an empty interval ahead of the last EDGE block, then a second empty interval
    stream.empty_interval(1, 7, 1, '0);
    stream.early_config();
    stream.empty_interval(1, 12, 3, '0);
    stream.random_interval(1, 6, 40, 1, 100, 24, 1, 8, 0);

    // two empty intervals end the stream, the first right behind queued edges
    stream.empty_interval(4, 5, 2, '0);
    stream.empty_interval(1, 1, 1, '0);
    start_stream();
    run_stream();

    // CONFIG n+2 right behind interval n's last EDGE block while n's readout runs, each interval with its own shift
    stream.edge_block_low = 64;
    stream.edge_block_high = 128;
    for (int interval = 0; interval < 8; interval++) begin
      if (interval % 4 == 1) begin
        stream.empty_interval(1, 256 - 40 * interval, 1, '0);
      end else begin
        stream.begin_interval(interval % 2 + 1, 2 * interval, 256 / (interval % 2 + 1), 1);
        stream.stage_random(interval % 2 + 1, 256 / (interval % 2 + 1), 16, 1, 1, 0, 128, 1'b1);
        stream.commit_shard(0);
        stream.end_interval('0);
      end
    end
    start_stream();
    run_stream();
  endtask

  task automatic run_review_prefetch();
    stream.edge_block_low = 24;
    stream.edge_block_high = 64;
    stream.feature_rows_low = 8;
    stream.feature_rows_high = 32;
    stream.features_first = 1'b1;
    for (int round = 0; round < 2; round++) begin
      // the third interval's rows come between the first interval's last EDGE blocks
      stream.begin_interval(1, 7, 64, 4);
      for (int index = 0; index < 4; index++) begin
        if (index == 2)
          continue;
        stream.stage_random(1, 64, 64, 1, 5, 10, 128, 1'b1);
        stream.commit_shard(index);
      end
      stream.end_interval('0);
      stream.empty_interval(1, 10, 2, '0);
      if (round == 0)
        stream.early_config();
      stream.begin_interval(2, 6, 32, 2);
      stream.stage_random(2, 32, 64, 1, 4, 10, 128, 1'b1);
      stream.commit_shard(0);
      stream.stage_random(2, 32, 64, 1, 4, 10, 128, 1'b0);
      stream.commit_shard(1);
      stream.end_interval('0);
    end
    start_stream();
    run_stream();
  endtask

  // the next interval's flushes chase the readout with one-edge runs from destination 0
  task automatic readout_round();
    stream.edge_block_low = 32;
    stream.edge_block_high = 128;
    stream.begin_interval(1, 6, 256, 2);
    stream.stage_random(1, 256, 64, 1, 3, 0, 128, 1'b1);
    stream.commit_shard(0);
    stream.stage_random(1, 256, 64, 1, 3, 0, 128, 1'b1);
    stream.commit_shard(1);
    stream.end_interval('0);
    stream.begin_interval(1, 5, 256, 1);
    stream.stage_random(1, 256, 32, 1, 1, 0, 128, 1'b1);
    stream.commit_shard(0);
    stream.end_interval('0);
    stream.early_config();
    stream.begin_interval(2, 5, 128, 1);
    stream.stage_random(2, 128, 32, 1, 1, 0, 128, 1'b1);
    stream.commit_shard(0);
    stream.end_interval('0);
    stream.early_config();
    stream.begin_interval(1, 4, 200, 1);
    stream.stage_random(1, 200, 16, 1, 2, 0, 128, 1'b1);
    stream.commit_shard(0);
    stream.end_interval('0);
    stream.early_config();
    start_stream();
    run_stream();
  endtask

  task automatic run_review_readout();
    readout_round();
    backpressure = 1'b1;
    drain_percent = 40;
    stall_per_mille = 20;
    readout_round();
  endtask

  task automatic run_review_d64();
    logic [255:0] sparse;
    stream.edge_block_low = 64;
    stream.edge_block_high = 64;
    for (int interval = 0; interval < 3; interval++) begin
      stream.begin_interval(1, 7, 64, 4);
      for (int index = 0; index < 4; index++) begin
        stream.stage_random(1, 64, 256, 8, 12, 0, 128, 1'b1);
        stream.commit_shard(index);
      end
      stream.end_interval('0);
    end
    start_stream();
    measure_start();
    run_stream();
    void'(measured_rate("macs_per_cycle_d64"));

    // merge rows 2 and 3 and window row 5 hold all ones, then are rewritten with fewer bits set
    stream.edge_block_low = 1;
    stream.edge_block_high = 4;
    stream.begin_interval(1, 0, 8, 2);
    stream.stage_clear();
    stream.add_random_rows(8, 4);
    stream.stage_rows[5] = stream.flat_row(-1);
    stream.add_edge(0, 1, 2, 1);
    stream.add_edge(0, 2, 5, 1);
    stream.add_edge(0, 3, 5, 1);
    stream.commit_shard(0);
    stream.stage_clear();
    stream.add_random_rows(8, 4);
    stream.stage_rows[5] = stream.flat_row(2);
    stream.add_edge(0, 3, 5, 1);
    stream.add_edge(0, 4, 1, 3);
    stream.commit_shard(1);
    stream.end_interval('0);
    stream.begin_interval(1, 0, 8, 1);
    stream.stage_clear();
    stream.add_random_rows(8, 4);
    sparse = stream.flat_row(1);
    sparse[255:248] = 8'h7F;
    stream.stage_rows[5] = sparse;
    stream.add_edge(0, 2, 5, 1);
    stream.add_edge(0, 6, 0, -2);
    stream.commit_shard(0);
    stream.end_interval('0);
    start_stream();
    run_stream();
  endtask

  task automatic run_short_runs();
    stream.edge_block_low = 16;
    stream.edge_block_high = 128;
    for (int interval = 0; interval < 3; interval++) begin
      stream.begin_interval(1, 6, 128, 4);
      for (int index = 0; index < 4; index++) begin
        if (index == interval)
          continue;
        stream.stage_random(1, 128, 128, 1, 7, 10, 128, 1'b1);
        stream.commit_shard(index);
      end
      stream.end_interval('0);
    end
    stream.begin_interval(2, 6, 64, 2);
    stream.stage_random(2, 64, 64, 1, 7, 10, 128, 1'b1);
    stream.commit_shard(0);
    stream.stage_random(2, 64, 64, 1, 7, 10, 128, 1'b0);
    stream.commit_shard(1);
    stream.end_interval('0);
    start_stream();
    run_stream();
  endtask

  task automatic expect_stuck();
    int low;
    longint waited;
    low = 0;
    waited = 0;
    while (low < 400) begin
      @(ticked);
      waited++;
      low = offered && in_ready === 1'b0 ? low + 1 : 0;
      if (send_q.size() == 0 && !offered || waited > 5000) begin
        report_error("in_ready did not stay low after a packet out of order");
        finish_bench();
      end
    end
    waited = 0;
    while (board.expected_q.size() > 0) begin
      @(ticked);
      waited++;
      if (waited > STALL_LIMIT) begin
        report_error($sformatf("%0d result beats missing before the deadlock", board.expected_q.size()));
        finish_bench();
      end
    end
  endtask

  task automatic run_malformed();
    logic [63:0] above;
    int marker;
    stream.random_knobs();
    stream.junk_header_percent = 35;
    stream.random_ignored = 1'b1;

    // unknown kinds between packets and occupancy bits at and above N
    for (int interval = 0; interval < 5; interval++) begin
      stream.begin_interval(stream.random.range(1, 2), stream.random.range(4, 8), stream.random.range(8, 64), stream.random.range(2, 5));
      for (int index = 0; index < stream.build_shards; index++) begin
        if (stream.random.range(0, 1) == 0 && !(index == stream.build_shards - 1 && stream.build_occupancy == 0))
          continue;
        stream.stage_random(stream.build_chunks, stream.build_destinations, stream.random.range(4, 32), 1, 4, 10, 128, 1'b1);
        stream.commit_shard(index);
      end
      above = {stream.random.next(), stream.random.next()};
      stream.end_interval(above & ~((64'd1 << stream.build_shards) - 64'd1));
      if (interval == 2)
        stream.empty_interval(2, 9, 3, 64'hFFFF_FFFF_FFFF_FFF8);
    end
    start_stream();
    stream.emit_junk_header();
    queue_stream();
    run_stream();

    // every shard index in turn as the only occupied shard, then as the last one after a lower shard, with N up to 64
    stream.junk_header_percent = 0;
    for (int number = 0; number < 80; number++) begin
      int last;
      int lower;
      last = number < 64 ? number : stream.random.range(1, 63);
      lower = number < 64 ? -1 : stream.random.range(0, last - 1);
      stream.begin_interval(1, 4, 8, stream.random.range(last + 1, 64));
      for (int index = 0; index <= last; index++) begin
        if (index != lower && index != last)
          continue;
        stream.stage_random(1, 8, 2, 1, 2, 50, 128, 1'b1);
        stream.commit_shard(index);
      end
      above = {stream.random.next(), stream.random.next()};
      stream.end_interval(stream.build_shards == 64 ? '0 : above & ~((64'd1 << stream.build_shards) - 64'd1));
    end

    // all 64 shards occupied, then a random half of them
    stream.feature_rows_low = 1;
    stream.feature_rows_high = 2;
    for (int interval = 0; interval < 2; interval++) begin
      stream.begin_interval(1, 3, 16, 64);
      for (int index = 0; index < 64; index++) begin
        if (interval == 1 && stream.random.range(0, 1) == 0)
          continue;
        stream.stage_random(1, 16, 2, 0, 1, 80, 128, 1'b1);
        stream.commit_shard(index);
      end
      stream.end_interval('0);
    end
    start_stream();
    run_stream();

    // destination degree over 256: sums wrap in the lanes and in the merge
    stream.default_knobs();
    stream.edge_block_low = 256;
    stream.edge_block_high = 256;
    stream.begin_interval(1, 0, 4, 2);
    stream.stage_clear();
    stream.stage_rows.push_back(stream.flat_row(-128));
    stream.add_random_rows(1, 64);
    repeat (1024)
      stream.add_edge(0, 0, 0, -128);
    stream.add_edge(0, 0, 1, 1);
    repeat (512)
      stream.add_edge(0, 2, 0, -128);
    stream.commit_shard(0);
    stream.stage_clear();
    stream.stage_rows.push_back(stream.flat_row(-128));
    stream.add_random_rows(1, 64);
    repeat (512)
      stream.add_edge(0, 2, 0, -128);
    stream.add_edge(0, 2, 1, -1);
    stream.add_edge(0, 3, 1, 1);
    stream.commit_shard(1);
    stream.end_interval('0);
    start_stream();
    run_stream();

    // a FEATURE block of shard k+2 before the last EDGE block of shard k
    stream.edge_block_low = 8;
    stream.edge_block_high = 8;
    stream.feature_rows_low = 16;
    stream.feature_rows_high = 16;
    stream.random_interval(1, 5, 16, 1, 100, 16, 1, 3, 0);
    stream.begin_interval(1, 5, 16, 3);
    for (int index = 0; index < 3; index++) begin
      stream.stage_random(1, 16, 16, 2, 3, 0, 128, 1'b1);
      stream.commit_shard(index);
    end
    stream.end_interval('0);
    stream.emit_config(0);
    stream.emit_features(0);
    stream.emit_edges(0);
    stream.emit_config(1);
    stream.emit_features(1);
    stream.emit_edge_block(1, 0);
    stream.emit_features(2);
    marker = stream.beats.size();
    stream.emit_features(3);
    stream.beats[marker][512] = 1'b1;
    for (int b = 1; b < stream.shard_edge_blocks[1]; b++)
      stream.emit_edge_block(1, b);
    stream.clear();
    queue_stream();
    expect_stuck();
    hold_reset(4);
    stream.random_interval(1, 5, 12, 2, 100, 16, 1, 3, 0);
    start_stream();
    run_stream();

    // the CONFIG of interval n+2 before the last EDGE block of interval n
    stream.begin_interval(1, 5, 16, 1);
    stream.stage_random(1, 16, 16, 4, 6, 0, 128, 1'b1);
    stream.commit_shard(0);
    stream.end_interval('0);
    stream.empty_interval(1, 4, 1, '0);
    stream.empty_interval(1, 4, 1, '0);
    stream.emit_config(0);
    stream.emit_config(1);
    stream.emit_features(0);
    stream.emit_edge_block(0, 0);
    marker = stream.beats.size();
    stream.emit_config(2);
    stream.beats[marker][512] = 1'b1;
    for (int b = 1; b < stream.shard_edge_blocks[0]; b++)
      stream.emit_edge_block(0, b);
    stream.clear();
    queue_stream();
    expect_stuck();
    hold_reset(3);
    stream.random_interval(2, 6, 16, 2, 100, 16, 1, 3, 0);
    start_stream();
    run_stream();
  endtask

  // main
  initial begin
    int seed;
    logic [63:0] mixed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    mixed = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int k = 0; k < test_name.len(); k++)
      mixed = (mixed << 5) + mixed + 64'(test_name[k]);
    board = new();
    stream = new(mixed);
    noise = new(~mixed);

    cycle = 0;
    error_count = 0;
    first_error = "";
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    offered = 1'b0;
    offered_item = '0;
    send_percent = 100;
    board_enabled = 1'b1;
    backpressure = 1'b0;
    drain_percent = 100;
    stall_per_mille = 0;
    stall_left = 0;
    sink_level = 0;
    ready_minus1 = 1'b1;
    ready_minus2 = 1'b1;
    reset_request = 1'b0;
    hold_until_ready = 1'b0;
    reset_low_before = 1'b0;
    in_reset_sequence = 1'b0;
    reset_start = 0;
    reset_end = -1;
    checks_live = 1'b0;
    have_last = 1'b0;
    last_beat = '0;
    beats_in = 0;
    beats_out = 0;
    first_in_cycle = -1;
    last_out_cycle = 0;
    transfer_now = 1'b0;
    out_beat_now = 1'b0;
    $display("run %s", test_name);

    wait_cycles(8);
    case (test_name)
      "workload": run_workload();
      "lengths": run_lengths();
      "backpressure": run_backpressure();
      "scale": run_scale();
      "reset": run_reset();
      "review_runs": run_review_runs();
      "review_empty": run_review_empty();
      "review_prefetch": run_review_prefetch();
      "review_readout": run_review_readout();
      "review_d64": run_review_d64();
      "short_runs": run_short_runs();
      "malformed": run_malformed();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d beats in, %0d result beats checked, %0d unknown headers dropped, %0d cycles",
             beats_in, beats_out, board.headers_dropped, cycle);
    finish_bench();
  end

endmodule
