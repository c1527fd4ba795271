const
  NUM_BANKS: 8;

  -- two entries are the fewest that let the model see a second staged write
  -- instead of an overflow
  STAGE_DEPTH: 2;

  -- reorder entries of this bank: one per detector tag and one per decoder tag
  DETECTOR_ENTRIES: 8 / NUM_BANKS;
  DECODER_ENTRIES: 16 / NUM_BANKS;

  WINDOW_BEATS: NUM_BANKS / 2;
  WINDOWS_IN_FLIGHT: 16 / NUM_BANKS;
  DETECTOR_OUTSTANDING: 8;

type
  phase_t: 0..3;
  position_t: 0..NUM_BANKS - 1;
  beat_t: 0..WINDOW_BEATS - 1;
  sequence_t: 0..3;
  bit_t: 0..1;
  detector_tag_t: 0..DETECTOR_ENTRIES - 1;
  decoder_tag_t: 0..DECODER_ENTRIES - 1;
  flight_t: 0..WINDOWS_IN_FLIGHT - 1;
  outstanding_t: 0..DETECTOR_OUTSTANDING;
  age_t: 0..15;
  engine_t: enum { Detector, Decoder };

  -- detector reads count this bank's beats and decoder reads count windows
  -- (their low bits are the tag), and age counts clk_s edges from edge 0
  read_t: record
    valid: boolean;
    sequence: sequence_t;
    age: age_t;
    waited: boolean;
  end;

  returned_t: record
    valid: boolean;
    engine: engine_t;
    sequence: sequence_t;
    age: age_t;
    waited: boolean;
  end;

  write_t: record
    valid: boolean;
    sequence: bit_t;
  end;

  fifo_t: record
    count: 0..STAGE_DEPTH;
    items: array [0..STAGE_DEPTH - 1] of bit_t;
    head_wait: age_t;
  end;

  entry_t: record
    full: boolean;
    sequence: sequence_t;
  end;

  detector_consume_t: record
    valid: boolean;
    tag: detector_tag_t;
  end;

  consume_t: record
    valid: boolean;
    parity: decoder_tag_t;
  end;

var
  cnt: phase_t;

  -- detector port as this bank sees it, with positions counted from this bank
  detector_read_position: position_t;
  detector_read_open: boolean;
  detector_read_sequence: sequence_t;
  detector_deliver_sequence: sequence_t;
  detector_read_bus: read_t;
  detector_consume: detector_consume_t;
  detector_write_position: position_t;
  detector_in_ready: boolean;
  detector_write_bus: write_t;
  detector_write_sequence: bit_t;

  -- detector credit counters of the four-bank port, where the last two issues
  -- are the beats whose data cannot be in any bank's entry yet
  detector_outstanding: outstanding_t;
  detector_issued_last: boolean;
  detector_issued_before: boolean;

  -- decoder port, where this bank takes the low half of one beat in each window
  decoder_read_beat: beat_t;
  decoder_read_hit: boolean;
  decoder_read_window: sequence_t;
  decoder_read_open: array [decoder_tag_t] of boolean;
  decoder_deliver_window: sequence_t;
  decoder_read_bus: read_t;
  decoder_consume: consume_t;
  decoder_write_beat: beat_t;
  decoder_write_hit: boolean;
  decoder_write_next: boolean;
  decoder_in_ready: boolean;
  decoder_write_bus: write_t;
  decoder_write_sequence: bit_t;

  -- decoder credit counters of the four-bank port, with the beat of each window
  -- in flight that holds this bank's half
  decoder_load_beat: beat_t;
  decoder_windows_open: 0..WINDOWS_IN_FLIGHT;
  decoder_issued_last: boolean;
  decoder_place: array [flight_t] of beat_t;

  -- bank tile
  detector_read_register: read_t;
  decoder_read_register: read_t;
  detector_fifo: fifo_t;
  decoder_fifo: fifo_t;
  sram_read: returned_t;
  read_data: returned_t;
  detector_written: bit_t;
  decoder_written: bit_t;

  -- this bank's reorder entries
  detector_entry: array [detector_tag_t] of entry_t;
  decoder_entry: array [decoder_tag_t] of entry_t;

function detector_edge(): boolean;
begin
  return cnt = 1 | cnt = 3;
end;

function decoder_edge(): boolean;
begin
  return cnt = 3;
end;

-- with four banks the sequence numbers are no wider than the tags, to keep the
-- run under five minutes; a beat left from the tag's previous use would then
-- show as an entry written while full rather than as a beat out of order
function next_window(value: sequence_t): sequence_t;
begin
  return (value + 1) % 4;
end;

function next_detector_sequence(value: sequence_t): sequence_t;
begin
  return (value + 1) % 2;
end;

function next_bit(value: bit_t): bit_t;
begin
  return 1 - value;
end;

function detector_tag(sequence: sequence_t): detector_tag_t;
begin
  return sequence % DETECTOR_ENTRIES;
end;

function decoder_tag(window: sequence_t): decoder_tag_t;
begin
  return window % DECODER_ENTRIES;
end;

-- four-bank port: the beat that the detector loads next is in this bank
function detector_load_here(): boolean;
begin
  return (detector_read_position + DETECTOR_OUTSTANDING - detector_outstanding) % NUM_BANKS = 0;
end;

-- four-bank port: the next beat to load has had time to reach every entry
function detector_load_arrived(): boolean;
var
  recent: 0..2;
begin
  recent := 0;
  if detector_issued_last then recent := recent + 1; end;
  if detector_issued_before then recent := recent + 1; end;
  return detector_outstanding > recent;
end;

function decoder_load_here(): boolean;
var
  place: flight_t;
begin
  place := decoder_deliver_window % WINDOWS_IN_FLIGHT;
  return !isundefined(decoder_place[place]) & decoder_place[place] = decoder_load_beat;
end;

function decoder_load_arrived(): boolean;
var
  beats: 0..2 * WINDOW_BEATS * WINDOWS_IN_FLIGHT;
begin
  beats := decoder_windows_open * WINDOW_BEATS + decoder_read_beat - decoder_load_beat;
  return beats > (decoder_issued_last ? 1 : 0);
end;

procedure clear_read(var item: read_t);
begin
  item.valid := false;
  undefine item.sequence;
  undefine item.age;
  undefine item.waited;
end;

procedure clear_returned(var item: returned_t);
begin
  item.valid := false;
  undefine item.engine;
  undefine item.sequence;
  undefine item.age;
  undefine item.waited;
end;

procedure clear_write(var item: write_t);
begin
  item.valid := false;
  undefine item.sequence;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.full := false;
  undefine entry.sequence;
end;

procedure clear_fifo(var fifo: fifo_t);
begin
  fifo.count := 0;
  fifo.head_wait := 0;
  for i: 0..STAGE_DEPTH - 1 do
    undefine fifo.items[i];
  end;
end;

procedure pop(var fifo: fifo_t; var expected: bit_t);
begin
  assert fifo.items[0] = expected "staged writes reach the bank out of order";
  expected := next_bit(expected);
  for i: 0..STAGE_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.items[i] := fifo.items[i + 1];
    else
      undefine fifo.items[i];
    end;
  end;
  fifo.count := fifo.count - 1;
  fifo.head_wait := 0;
end;

procedure push(var fifo: fifo_t; sequence: bit_t);
begin
  if fifo.count = STAGE_DEPTH then
    error "staging FIFO overflow";
  end;
  fifo.items[fifo.count] := sequence;
  fifo.count := fifo.count + 1;
end;

-- every choice that an edge does not use is fixed to false, so that each
-- successor state is reached by one rule only
function choices_allowed(detector_issue: boolean; detector_take: boolean;
                         decoder_issue: boolean; decoder_take: boolean;
                         read_here: boolean; write_here: boolean): boolean;
var
  next_beat: beat_t;
  hit_after: boolean;
  read_hits: boolean;
begin
  if !detector_edge() then
    if detector_issue | detector_take then return false; end;
  elsif NUM_BANKS = 8 then
    if detector_take & !detector_entry[0].full then return false; end;
    if detector_issue & detector_read_position = 0 & detector_read_open then return false; end;
  else
    -- the four-bank ports issue at every engine edge that their credit allows
    if detector_issue != (detector_outstanding < DETECTOR_OUTSTANDING) then return false; end;
    if detector_take then
      if !detector_load_arrived() then return false; end;
      if detector_load_here() & !detector_entry[detector_tag(detector_deliver_sequence)].full then return false; end;
    end;
  end;

  if !decoder_edge() then
    return !decoder_issue & !decoder_take & !read_here & !write_here;
  end;

  if NUM_BANKS = 8 then
    if decoder_take & !decoder_entry[decoder_tag(decoder_deliver_window)].full then return false; end;
  else
    if decoder_issue != (decoder_windows_open < WINDOWS_IN_FLIGHT) then return false; end;
    if decoder_take then
      if !decoder_load_arrived() then return false; end;
      if decoder_load_here() & !decoder_entry[decoder_tag(decoder_deliver_window)].full then return false; end;
    end;
  end;

  if read_here & !(decoder_issue & !decoder_read_hit & decoder_read_beat < WINDOW_BEATS - 1) then return false; end;
  read_hits := !decoder_read_hit & (decoder_read_beat = WINDOW_BEATS - 1 | read_here);
  if NUM_BANKS = 8 & decoder_issue & read_hits & decoder_read_open[decoder_tag(decoder_read_window)] then return false; end;

  if write_here then
    if !decoder_in_ready then return false; end;
    next_beat := (decoder_write_beat + 1) % WINDOW_BEATS;
    hit_after := next_beat != 0 & decoder_write_hit;
    if hit_after | next_beat = WINDOW_BEATS - 1 then return false; end;
  end;
  return true;
end;

ruleset detector_read_start: position_t; detector_write_start: position_t do
  startstate "streams at any offset"
  begin
    cnt := 0;

    detector_read_position := detector_read_start;
    detector_read_open := false;
    detector_read_sequence := 0;
    detector_deliver_sequence := 0;
    clear_read(detector_read_bus);
    detector_consume.valid := false;
    undefine detector_consume.tag;
    detector_write_position := detector_write_start;
    detector_in_ready := true;
    clear_write(detector_write_bus);
    detector_write_sequence := 0;
    detector_outstanding := 0;
    detector_issued_last := false;
    detector_issued_before := false;

    decoder_read_beat := 0;
    decoder_read_hit := false;
    decoder_read_window := 0;
    for p: decoder_tag_t do
      decoder_read_open[p] := false;
      clear_entry(decoder_entry[p]);
    end;
    decoder_deliver_window := 0;
    clear_read(decoder_read_bus);
    decoder_consume.valid := false;
    undefine decoder_consume.parity;
    decoder_write_beat := WINDOW_BEATS - 1;
    decoder_write_hit := true;
    decoder_write_next := false;
    decoder_in_ready := true;
    clear_write(decoder_write_bus);
    decoder_write_sequence := 0;
    decoder_load_beat := 0;
    decoder_windows_open := 0;
    decoder_issued_last := false;
    for w: flight_t do
      undefine decoder_place[w];
    end;

    clear_read(detector_read_register);
    clear_read(decoder_read_register);
    clear_fifo(detector_fifo);
    clear_fifo(decoder_fifo);
    clear_returned(sram_read);
    clear_returned(read_data);
    detector_written := 0;
    decoder_written := 0;
    for t: detector_tag_t do
      clear_entry(detector_entry[t]);
    end;
  end;
end;

-- one rule is one clk_s edge, and each stage reads the values from before the
-- edge, so the stages are updated from the end of the pipeline backwards
ruleset detector_issue: boolean; detector_take: boolean;
        decoder_issue: boolean; decoder_take: boolean;
        read_here: boolean; write_here: boolean do
  rule "clk_s edge"
    choices_allowed(detector_issue, detector_take, decoder_issue, decoder_take, read_here, write_here)
  ==>
  var
    detector_begin: boolean;
    decoder_begin: boolean;
    detector_open_before: boolean;
    decoder_open_before: boolean;
    detector_space: boolean;
    decoder_space: boolean;
    entry_written: boolean;
    detector_index: detector_tag_t;
    parity: decoder_tag_t;
    grant: 0..4;
    read_hits: boolean;
    take_here: boolean;
  begin
    detector_begin := cnt = 0 | cnt = 2;
    decoder_begin := cnt = 0;
    detector_open_before := detector_read_open;
    decoder_open_before := decoder_read_open[decoder_tag(decoder_read_window)];
    detector_space := detector_fifo.count < STAGE_DEPTH;
    decoder_space := decoder_fifo.count < STAGE_DEPTH;

    -- a beat whose data every bank has returned must find this bank's entry full
    if NUM_BANKS = 4 then
      if detector_edge() & detector_load_arrived() & detector_load_here() then
        assert detector_entry[detector_tag(detector_deliver_sequence)].full
          "detector beat not in its reorder entry 3 clk_det cycles after issue";
      end;
      if decoder_edge() & decoder_load_arrived() & decoder_load_here() then
        assert decoder_entry[decoder_tag(decoder_deliver_window)].full
          "decoder beat not in its reorder entry 2 clk_dec cycles after issue";
      end;
    end;

    -- reorder entries, written from the return bus at edge 4
    entry_written := false;
    if read_data.valid then
      if read_data.engine = Detector then
        detector_index := detector_tag(read_data.sequence);
        assert !detector_entry[detector_index].full "detector reorder entry written while full";
        assert read_data.age + 1 = 4 "detector data not in its reorder entry at edge 4";
        detector_entry[detector_index].full := true;
        detector_entry[detector_index].sequence := read_data.sequence;
      else
        parity := decoder_tag(read_data.sequence);
        assert !decoder_entry[parity].full "decoder reorder entry written while full";
        assert read_data.age + 1 <= 7 "decoder data not in its reorder entry before its output edge";
        assert read_data.waited | read_data.age + 1 = 4 "uncontended decoder data not in its reorder entry at edge 4";
        decoder_entry[parity].full := true;
        decoder_entry[parity].sequence := read_data.sequence;
      end;
      entry_written := true;
    end;

    -- consumes registered at the last engine edge, applied in the begin cycle
    if detector_consume.valid then
      assert detector_begin "detector consume outside its begin cycle";
      assert !(entry_written & read_data.engine = Detector & detector_tag(read_data.sequence) = detector_consume.tag)
        "detector entry written and cleared at one edge";
      clear_entry(detector_entry[detector_consume.tag]);
    end;
    if decoder_consume.valid then
      assert decoder_begin "decoder consume outside its begin cycle";
      assert !(entry_written & read_data.engine = Decoder & decoder_tag(read_data.sequence) = decoder_consume.parity)
        "decoder entry written and cleared at one edge";
      clear_entry(decoder_entry[decoder_consume.parity]);
    end;
    detector_consume.valid := false;
    undefine detector_consume.tag;
    decoder_consume.valid := false;
    undefine decoder_consume.parity;

    -- port output registers take their beat in order
    if detector_take then
      take_here := NUM_BANKS = 8 | detector_load_here();
      if take_here then
        detector_index := detector_tag(detector_deliver_sequence);
        assert detector_entry[detector_index].sequence = detector_deliver_sequence "detector beat delivered out of order";
        detector_deliver_sequence := next_detector_sequence(detector_deliver_sequence);
        detector_read_open := false;
        detector_consume.valid := true;
        detector_consume.tag := detector_index;
      end;
    end;
    if decoder_take then
      take_here := NUM_BANKS = 8 | decoder_load_here();
      parity := decoder_tag(decoder_deliver_window);
      if take_here then
        assert decoder_entry[parity].sequence = decoder_deliver_window "decoder beat delivered out of order";
        decoder_consume.valid := true;
        decoder_consume.parity := parity;
      end;
      if NUM_BANKS = 8 then
        decoder_deliver_window := next_window(decoder_deliver_window);
        decoder_read_open[parity] := false;
      else
        if take_here then
          undefine decoder_place[decoder_deliver_window % WINDOWS_IN_FLIGHT];
        end;
        if decoder_load_beat = WINDOW_BEATS - 1 then
          decoder_load_beat := 0;
          decoder_deliver_window := next_window(decoder_deliver_window);
          decoder_windows_open := decoder_windows_open - 1;
        else
          decoder_load_beat := decoder_load_beat + 1;
        end;
      end;
    end;

    -- read data register (edge 3)
    if sram_read.valid then
      read_data := sram_read;
      read_data.age := sram_read.age + 1;
    else
      clear_returned(read_data);
    end;

    -- fixed priority: detector read, decoder read, detector write, decoder write
    if detector_read_register.valid then
      grant := 1;
    elsif decoder_read_register.valid then
      grant := 2;
    elsif detector_fifo.count > 0 then
      grant := 3;
    elsif decoder_fifo.count > 0 then
      grant := 4;
    else
      grant := 0;
    end;

    if detector_fifo.count > 0 & grant != 3 then
      detector_fifo.head_wait := detector_fifo.head_wait + 1;
    end;
    if decoder_fifo.count > 0 & grant != 4 then
      decoder_fifo.head_wait := decoder_fifo.head_wait + 1;
    end;

    clear_returned(sram_read);
    switch grant
    case 1:
      sram_read.valid := true;
      sram_read.engine := Detector;
      sram_read.sequence := detector_read_register.sequence;
      sram_read.age := detector_read_register.age + 1;
      sram_read.waited := detector_read_register.waited;
    case 2:
      sram_read.valid := true;
      sram_read.engine := Decoder;
      sram_read.sequence := decoder_read_register.sequence;
      sram_read.age := decoder_read_register.age + 1;
      sram_read.waited := decoder_read_register.waited;
    case 3:
      pop(detector_fifo, detector_written);
    case 4:
      pop(decoder_fifo, decoder_written);
    end;

    -- read request registers (edge 1), one entry each
    if detector_read_register.valid & grant != 1 then
      detector_read_register.age := detector_read_register.age + 1;
      detector_read_register.waited := true;
    elsif grant = 1 then
      clear_read(detector_read_register);
    end;
    if detector_read_bus.valid & detector_begin then
      assert !detector_read_register.valid "detector read request register overwritten while full";
      detector_read_register := detector_read_bus;
      detector_read_register.age := detector_read_bus.age + 1;
      detector_read_register.waited := false;
    end;

    if decoder_read_register.valid & grant != 2 then
      decoder_read_register.age := decoder_read_register.age + 1;
      decoder_read_register.waited := true;
    elsif grant = 2 then
      clear_read(decoder_read_register);
    end;
    if decoder_read_bus.valid & decoder_begin then
      assert !decoder_read_register.valid "decoder read request register overwritten while full";
      decoder_read_register := decoder_read_bus;
      decoder_read_register.age := decoder_read_bus.age + 1;
      decoder_read_register.waited := false;
    end;

    -- staging FIFOs take the write buses in the begin cycle
    if detector_write_bus.valid & detector_begin then
      push(detector_fifo, detector_write_bus.sequence);
    end;
    if decoder_write_bus.valid & decoder_begin then
      push(decoder_fifo, decoder_write_bus.sequence);
    end;

    -- detector port, clk_det edge
    if detector_edge() then
      clear_read(detector_read_bus);
      if detector_issue then
        if detector_read_position = 0 then
          assert !detector_open_before "detector read issued without a credit";
          detector_read_bus.valid := true;
          detector_read_bus.sequence := detector_read_sequence;
          detector_read_bus.age := 0;
          detector_read_bus.waited := false;
          detector_read_sequence := next_detector_sequence(detector_read_sequence);
          if NUM_BANKS = 8 then
            detector_read_open := true;
          end;
        end;
        detector_read_position := (detector_read_position + 1) % NUM_BANKS;
      end;

      if NUM_BANKS = 4 then
        if detector_issue then detector_outstanding := detector_outstanding + 1; end;
        if detector_take then detector_outstanding := detector_outstanding - 1; end;
        detector_issued_before := detector_issued_last;
        detector_issued_last := detector_issue;
      end;

      clear_write(detector_write_bus);
      if detector_in_ready then
        if detector_write_position = 0 then
          detector_write_bus.valid := true;
          detector_write_bus.sequence := detector_write_sequence;
          detector_write_sequence := next_bit(detector_write_sequence);
        end;
        detector_write_position := (detector_write_position + 1) % NUM_BANKS;
      end;
      detector_in_ready := detector_write_position != 0 | detector_space;
    elsif detector_read_bus.valid then
      detector_read_bus.age := detector_read_bus.age + 1;
    end;

    -- decoder port, clk_dec edge
    if decoder_edge() then
      clear_read(decoder_read_bus);
      if decoder_issue then
        read_hits := !decoder_read_hit & (decoder_read_beat = WINDOW_BEATS - 1 | read_here);
        if read_hits then
          assert !decoder_open_before "decoder read issued before its window's entries were free";
          decoder_read_bus.valid := true;
          decoder_read_bus.sequence := decoder_read_window;
          decoder_read_bus.age := 0;
          decoder_read_bus.waited := false;
          decoder_read_hit := true;
          if NUM_BANKS = 8 then
            decoder_read_open[decoder_tag(decoder_read_window)] := true;
          else
            assert isundefined(decoder_place[decoder_read_window % WINDOWS_IN_FLIGHT])
              "decoder window issued before the window that it reuses was delivered";
            decoder_place[decoder_read_window % WINDOWS_IN_FLIGHT] := decoder_read_beat;
          end;
        end;
        if decoder_read_beat = WINDOW_BEATS - 1 then
          decoder_read_beat := 0;
          decoder_read_window := next_window(decoder_read_window);
          decoder_read_hit := false;
          if NUM_BANKS = 4 then
            decoder_windows_open := decoder_windows_open + 1;
          end;
        else
          decoder_read_beat := decoder_read_beat + 1;
        end;
      end;
      if NUM_BANKS = 4 then
        decoder_issued_last := decoder_issue;
      end;

      -- the bank of the next in-beat is chosen here, when ready is decided
      clear_write(decoder_write_bus);
      if decoder_in_ready then
        if decoder_write_next then
          decoder_write_bus.valid := true;
          decoder_write_bus.sequence := decoder_write_sequence;
          decoder_write_sequence := next_bit(decoder_write_sequence);
        end;
        decoder_write_beat := (decoder_write_beat + 1) % WINDOW_BEATS;
        if decoder_write_beat = 0 then
          decoder_write_hit := false;
        end;
        if decoder_write_hit then
          decoder_write_next := false;
        elsif decoder_write_beat = WINDOW_BEATS - 1 | write_here then
          decoder_write_next := true;
          decoder_write_hit := true;
        else
          decoder_write_next := false;
        end;
      end;
      decoder_in_ready := !decoder_write_next | decoder_space;
    elsif decoder_read_bus.valid then
      decoder_read_bus.age := decoder_read_bus.age + 1;
    end;

    cnt := (cnt + 1) % 4;
  end;
end;

invariant "a staging FIFO holds at most one entry"
  detector_fifo.count <= 1 & decoder_fifo.count <= 1;

invariant "in-ready stays high"
  detector_in_ready & decoder_in_ready;

-- bounded waits stand for freedom from deadlock, since the engines' stalls
-- are the only other reason for a stream to stop
invariant "decoder read granted by edge 3"
  !decoder_read_register.valid | decoder_read_register.age <= 2;

invariant "detector write staged for at most two edges"
  detector_fifo.head_wait <= 2;

invariant "decoder write staged for at most three edges"
  decoder_fifo.head_wait <= 3;
