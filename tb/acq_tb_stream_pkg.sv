// Decoder and checker of the acq_core output stream
`timescale 1ns/1ps

package acq_tb_stream_pkg;
  import acq_tb_pkg::*;

  localparam int CHANNELS = 16;
  localparam int BLOCK_SAMPLES = 64;
  localparam int BURST_BEATS = 512;
  localparam logic [63:0] FILL_HEADER = 64'h8000_0000_0000_0000;

  // Addresses of the case settings that the model writes (NAME.cfg.hex). NONE marks a setting that
  // does not apply.
  localparam int CFG_STROBES = 'h00;
  localparam int CFG_SETS = 'h01;
  localparam int CFG_TRIGGER_SET = 'h02;
  localparam int CFG_PRETRIG = 'h03;
  localparam int CFG_POST_BLOCKS = 'h04;
  localparam int CFG_STOP_SET = 'h05;
  localparam int CFG_FIRST_SET = 'h06;
  localparam int CFG_LAST_SET = 'h07;
  localparam int CFG_BEATS = 'h08;
  localparam int CFG_BLOCKS = 'h09;
  localparam int CFG_DROPPED = 'h0B;
  localparam int CFG_LOST = 'h0C;
  localparam int CFG_SHORT = 'h0D;
  localparam int CFG_HOLDS = 'h0E;
  localparam int CFG_HOLD_LIST = 'h0F;
  localparam int CFG_DONE_CYCLES = 'h17;
  localparam int CFG_GAP_SUM = 'h18;
  localparam int CFG_TRIG_FALL = 'h19;
  localparam int CFG_RING_DEPTH = 'h1A;
  localparam int CFG_TRIG_BOTH = 'h1B;
  localparam int CFG_TRIG_LEVEL = 'h1C;
  localparam int CFG_ID = 'h1D;
  localparam int CFG_CONFIG_RESERVED = 'h1E;
  localparam int CFG_TRIALS = 'h1F;
  localparam int CFG_TRIGGER_DELAY = 'h20;
  localparam int CFG_READY_PERCENT = 'h21;
  localparam int CFG_SOFTWARE_TRIGGER = 'h22;
  localparam int CFG_READY_TOGGLE = 'h23;
  localparam int CFG_TRIAL_LIST = 'h30;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  typedef struct {
    bit trigger;
    bit loss;
    bit short_block;
    int channel;
    int sequence_number;
    int count;
    int k;
    int set_field;
    int words;
    int first_beat;
    int escapes;
  } block_t;

  class acq_tb_stream;

    // Model samples, index set * 16 + channel, for sets 0 to expected_sets - 1 after the start
    int expected[];
    int expected_sets = 0;

    // Capture settings of the run
    int pretrig_blocks = 0;
    int post_blocks = 0;
    bit stop_expected = 1'b0;
    bit loss_allowed = 1'b0;
    string label = "capture";

    // The model's stream and case settings
    logic [63:0] model_beats[];
    logic [31:0] settings[64];

    // Input beats, from the first beat of the capture, which is also the first of a burst
    logic [63:0] words[$];

    // Results
    block_t blocks[$];
    int fill_blocks = 0;
    int trigger_set = 0;
    int first_set = 0;
    int block_indices = 0;
    int missing_blocks = 0;
    int dropped_at_end = 0;
    int gap_count = 0;
    int loss_headers = 0;
    int short_count = -1;
    int constant_blocks = 0;
    longint samples_checked = 0;
    int sample_mismatches = 0;

    int word_index;
    int bit_index;
    bit overrun;

    function new(string name);
      label = name;
    endfunction

    // Bit reader, most significant bit first
    function automatic logic [63:0] take(int count);
      logic [63:0] value;
      value = '0;
      for (int i = 0; i < count; i++) begin
        if (word_index >= words.size()) begin
          overrun = 1'b1;
          return value;
        end
        value = {value[62:0], words[word_index][63 - bit_index]};
        bit_index++;
        if (bit_index == 64) begin
          bit_index = 0;
          word_index++;
        end
      end
      return value;
    endfunction

    function automatic int sign24(logic [63:0] value);
      return int'({{8{value[23]}}, value[23:0]});
    endfunction

    function automatic int expected_sample(int set_number, int channel);
      if (set_number < 0) begin
        return 0;
      end
      if (set_number >= expected_sets) begin
        return 32'h7FFF_FFFF;
      end
      return expected[set_number * CHANNELS + channel];
    endfunction

    // One data block starting at the current word; false when the stream cannot be followed
    function automatic bit decode_block(logic [63:0] header, ref block_t block);
      int x[BLOCK_SAMPLES];
      longint sum;
      int ones;
      logic [63:0] u;
      longint residual;
      longint value;
      int rule_k;
      int set_number;
      bit constant;

      block.trigger = header[62];
      block.loss = header[61];
      block.short_block = header[60];
      block.channel = int'(header[59:56]);
      block.sequence_number = int'(header[55:40]);
      block.count = int'(header[39:33]);
      block.k = int'(header[32:28]);
      block.set_field = int'(header[23:0]);
      block.first_beat = word_index;
      block.escapes = 0;

      check(header[27:24] == 4'h0, $sformatf("%s: header 0x%016h has bits 27:24 set", label, header));
      if (block.count < 1 || block.count > BLOCK_SAMPLES || block.k > 25) begin
        fail($sformatf("%s: header 0x%016h at beat %0d has count %0d or k %0d out of range", label, header,
                       block.first_beat, block.count, block.k));
        return 1'b0;
      end

      word_index++;
      bit_index = 0;
      overrun = 1'b0;
      sum = 0;
      x[0] = sign24(take(24));
      if (block.count >= 2) begin
        x[1] = sign24(take(24));
      end
      for (int i = 2; i < block.count; i++) begin
        ones = 0;
        while (ones < 16 && take(1) == 64'h1 && !overrun) begin
          ones++;
        end
        if (ones == 16) begin
          u = take(26);
          block.escapes++;
          check((u >> block.k) >= 16, $sformatf("%s: channel %0d block %0d residual %0d escaped with q < 16",
                                                label, block.channel, block.sequence_number, i));
        end else begin
          u = (64'(ones) << block.k) | take(block.k);
        end
        sum += longint'(u);
        residual = u[0] ? -longint'((u + 1) >> 1) : longint'(u >> 1);
        value = residual + 2 * longint'(x[i - 1]) - longint'(x[i - 2]);
        if (value < -(64'sd1 << 23) || value >= (64'sd1 << 23)) begin
          fail($sformatf("%s: channel %0d block %0d sample %0d decodes to %0d, outside 24 bits", label,
                         block.channel, block.sequence_number, i, value));
          return 1'b0;
        end
        x[i] = int'(value);
      end
      if (overrun) begin
        fail($sformatf("%s: stream ends inside channel %0d block %0d", label, block.channel, block.sequence_number));
        return 1'b0;
      end

      // Padding to the end of the word
      if (bit_index != 0) begin
        check(take(64 - bit_index) == 64'h0, $sformatf("%s: channel %0d block %0d is not padded with zeros",
                                                       label, block.channel, block.sequence_number));
      end
      block.words = word_index - block.first_beat;

      // Rice parameter rule
      rule_k = 0;
      if (block.count > 2) begin
        while ((longint'(block.count - 2) << (rule_k + 1)) <= sum) begin
          rule_k++;
        end
      end
      check(block.k == rule_k, $sformatf("%s: channel %0d block %0d has k %0d, the rule gives %0d (S = %0d)",
                                         label, block.channel, block.sequence_number, block.k, rule_k, sum));

      // Samples against the model
      set_number = block.set_field;
      if (set_number >= (1 << 23)) begin
        set_number -= (1 << 24);
      end
      // A block of equal samples codes every residual in one bit
      constant = 1'b1;
      for (int i = 1; i < block.count; i++) begin
        if (x[i] != x[0]) begin
          constant = 1'b0;
        end
      end
      if (constant && block.count == BLOCK_SAMPLES) begin
        constant_blocks++;
        check(block.k == 0 && block.words == 3, $sformatf("%s: constant block of channel %0d takes %0d words with k %0d",
                                                          label, block.channel, block.words, block.k));
      end

      for (int i = 0; i < block.count; i++) begin
        int want;
        want = expected_sample(set_number + i, block.channel);
        samples_checked++;
        if (want == 32'h7FFF_FFFF) begin
          fail($sformatf("%s: set %0d is beyond the %0d sets of the model", label, set_number + i,
                         expected_sets));
          sample_mismatches++;
          break;
        end
        if (x[i] != want) begin
          sample_mismatches++;
          fail($sformatf("%s: channel %0d set %0d (block %0d sample %0d) is %0d, the model gives %0d", label,
                         block.channel, set_number + i, block.sequence_number, i, x[i], want));
        end
      end
      return 1'b1;
    endfunction

    // Fill block: zeros up to and including the last beat of the burst
    function automatic void skip_fill();
      int beat;
      fill_blocks++;
      beat = word_index;
      word_index++;
      while ((beat % BURST_BEATS) != BURST_BEATS - 1) begin
        beat++;
        if (word_index >= words.size()) begin
          fail($sformatf("%s: stream ends inside a fill block", label));
          return;
        end
        check(words[word_index] == 64'h0, $sformatf("%s: fill block word at beat %0d is not zero", label, beat));
        word_index++;
      end
    endfunction

    // Decode every word, then check the order and fields of the blocks
    function automatic void decode();
      block_t block;
      logic [63:0] header;
      bit ended;

      blocks.delete();
      constant_blocks = 0;
      fill_blocks = 0;
      samples_checked = 0;
      sample_mismatches = 0;
      word_index = 0;
      bit_index = 0;
      ended = 1'b0;
      while (word_index < words.size()) begin
        header = words[word_index];
        if (header === FILL_HEADER) begin
          skip_fill();
          ended = 1'b1;
          continue;
        end
        if (ended) begin
          fail($sformatf("%s: data at beat %0d after the fill block", label, word_index));
          break;
        end
        if (header[63] || header == 64'h0) begin
          fail($sformatf("%s: word 0x%016h at beat %0d is not a header", label, header,
                         word_index));
          break;
        end
        if (!decode_block(header, block)) begin
          break;
        end
        blocks.push_back(block);
      end
      check_order();
    endfunction

    function automatic void check_order();
      int sequence_number;
      int next_sequence;
      int base_set;
      int count;
      bit gap;

      block_indices = 0;
      missing_blocks = 0;
      gap_count = 0;
      loss_headers = 0;
      short_count = -1;
      if (blocks.size() == 0) begin
        return;
      end
      check(blocks.size() % CHANNELS == 0, $sformatf("%s: %0d data blocks, not a whole number of block indices",
                                                     label, blocks.size()));

      base_set = blocks[0].set_field;
      if (base_set >= (1 << 23)) begin
        base_set -= (1 << 24);
      end
      first_set = base_set;
      trigger_set = base_set + BLOCK_SAMPLES * pretrig_blocks - 1;
      check(blocks[0].sequence_number == 0, $sformatf("%s: first block has sequence %0d", label, blocks[0].sequence_number));

      next_sequence = 0;
      for (int b = 0; b < blocks.size(); b++) begin
        block_t current;
        current = blocks[b];
        if (b % CHANNELS == 0) begin
          sequence_number = current.sequence_number;
          gap = (sequence_number != next_sequence);
          if (sequence_number != next_sequence) begin
            if (loss_allowed && sequence_number > next_sequence) begin
              missing_blocks += sequence_number - next_sequence;
              gap_count++;
            end else begin
              fail($sformatf("%s: block index %0d follows %0d", label, sequence_number, next_sequence - 1));
            end
          end
          next_sequence = sequence_number + 1;
          block_indices++;
          count = current.count;
        end
        check(current.channel == b % CHANNELS, $sformatf("%s: block %0d carries channel %0d in place of %0d",
                                                         label, sequence_number, current.channel, b % CHANNELS));
        check(current.sequence_number == sequence_number, $sformatf("%s: channel %0d has sequence %0d inside block index %0d",
                                                      label, current.channel, current.sequence_number, sequence_number));
        check(current.set_field == ((base_set + BLOCK_SAMPLES * sequence_number) & 24'hFF_FFFF),
              $sformatf("%s: channel %0d block %0d starts at set %0d, expected %0d", label, current.channel,
                        sequence_number, current.set_field, base_set + BLOCK_SAMPLES * sequence_number));
        check(current.trigger == (sequence_number == pretrig_blocks),
              $sformatf("%s: channel %0d block %0d has T = %0d", label, current.channel, sequence_number,
                        current.trigger));
        check(current.loss == gap, $sformatf("%s: channel %0d block %0d has L = %0d", label, current.channel,
                                             sequence_number, current.loss));
        if (current.loss) begin
          loss_headers++;
        end
        check(current.count == count, $sformatf("%s: channel %0d block %0d has %0d samples, channel 0 has %0d",
                                                label, current.channel, sequence_number, current.count, count));
        if (b >= blocks.size() - CHANNELS && stop_expected) begin
          check(current.short_block == (current.count < BLOCK_SAMPLES),
                $sformatf("%s: last block of channel %0d has S = %0d with %0d samples", label, current.channel,
                          current.short_block, current.count));
          if (current.short_block) begin
            short_count = current.count;
          end
        end else begin
          check(!current.short_block && current.count == BLOCK_SAMPLES,
                $sformatf("%s: channel %0d block %0d has S = %0d and %0d samples", label, current.channel,
                          sequence_number, current.short_block, current.count));
        end
      end
      if (!stop_expected && post_blocks != 0) begin
        check(next_sequence == pretrig_blocks + post_blocks,
              $sformatf("%s: %0d block indices sent, the configuration asks for %0d", label, next_sequence,
                        pretrig_blocks + post_blocks));
      end
    endfunction

    // Beat for beat against the model's stream, and the capture against the case settings
    function automatic void compare_model(longint lost_ring, longint set_count);
      int count;
      int mismatches;
      int trailing_sets;
      int trailing_blocks;

      count = words.size();
      mismatches = 0;
      check(count == model_beats.size(), $sformatf("%s: %0d beats, the model sends %0d", label, count,
                                                   model_beats.size()));
      for (int i = 0; i < count && i < model_beats.size(); i++) begin
        if (words[i] !== model_beats[i]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("%s: beat %0d is 0x%016h, the model sends 0x%016h", label, i, words[i], model_beats[i]));
          end
        end
      end
      check(mismatches == 0, $sformatf("%s: %0d beats differ from the model's stream", label, mismatches));

      if (settings[CFG_TRIGGER_SET] != NONE && blocks.size() > 0) begin
        check(trigger_set == int'(settings[CFG_TRIGGER_SET]),
              $sformatf("%s: trigger set %0d, the trigger was placed in set %0d", label, trigger_set,
                        settings[CFG_TRIGGER_SET]));
        check(first_set == int'(settings[CFG_FIRST_SET]),
              $sformatf("%s: capture starts at set %0d, expected %0d", label, first_set,
                        int'(settings[CFG_FIRST_SET])));
      end
      check(blocks.size() == int'(settings[CFG_BLOCKS]),
            $sformatf("%s: %0d data blocks, expected %0d", label, blocks.size(), settings[CFG_BLOCKS]));

      // Blocks dropped after the last block sent leave no gap in the stream. Their sets run from the end
      // of that block to the last set of the capture, so a stop inside a dropped block loses only the
      // sets completed before it.
      trailing_sets = 0;
      if (blocks.size() > 0 && settings[CFG_LAST_SET] != NONE) begin
        trailing_sets = int'(settings[CFG_LAST_SET]) - (first_set + BLOCK_SAMPLES * (blocks[blocks.size() - 1].sequence_number + 1)) + 1;
        trailing_sets = trailing_sets < 0 ? 0 : trailing_sets;
      end
      trailing_blocks = (trailing_sets + BLOCK_SAMPLES - 1) / BLOCK_SAMPLES;
      dropped_at_end = trailing_blocks;
      check(missing_blocks + trailing_blocks == int'(settings[CFG_DROPPED]),
            $sformatf("%s: %0d blocks missing and %0d dropped after the last one sent, expected %0d in all", label,
                      missing_blocks, trailing_blocks, settings[CFG_DROPPED]));
      check(lost_ring == longint'(settings[CFG_LOST]) &&
            lost_ring == longint'(BLOCK_SAMPLES * CHANNELS * missing_blocks + CHANNELS * trailing_sets),
            $sformatf("%s: LOST_RING %0d for %0d missing blocks and %0d sets dropped at the end, the model counts %0d",
                      label, lost_ring, missing_blocks, trailing_sets, settings[CFG_LOST]));
      check(short_count == (settings[CFG_SHORT] == 0 ? -1 : int'(settings[CFG_SHORT])),
            $sformatf("%s: short block of %0d samples, expected %0d", label, short_count, settings[CFG_SHORT]));
      if (short_count > 0) begin
        check(longint'(first_set + BLOCK_SAMPLES * blocks[blocks.size() - 1].sequence_number + short_count) == set_count,
              $sformatf("%s: short block of %0d samples, SET_COUNT %0d", label, short_count, set_count));
      end
      check(count % BURST_BEATS == 0, $sformatf("%s: %0d beats, not whole bursts", label, count));
    endfunction

    function automatic void summary();
      int escapes;
      escapes = 0;
      foreach (blocks[b]) begin
        escapes += blocks[b].escapes;
      end
      note($sformatf("%s: %0d beats, %0d data blocks in %0d block indices, %0d fill blocks, trigger set %0d, %0d samples compared, %0d mismatches, %0d escaped residuals, %0d constant blocks, %0d blocks missing",
                     label, words.size(), blocks.size(), block_indices, fill_blocks, trigger_set, samples_checked,
                     sample_mismatches, escapes, constant_blocks, missing_blocks));
    endfunction

  endclass

endpackage
