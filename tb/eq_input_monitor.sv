// Equalizer input words against the reference model's, final revision.
//
// The monitor is bound into eq and so reaches inside the design, which the
// sign-off bench must not do. tb/eq_input_check.sh builds it beside demod_tb.
module eq_input_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_last,
  input logic [31:0] in_word
);

  localparam int MAX_WORDS = 65536;
  localparam int PACKET_READS = 3122;
  localparam logic [35:0] UNUSED = '1;

  logic [35:0] own_words [MAX_WORDS];
  logic [35:0] next_words [MAX_WORDS];
  logic [35:0] file_words [MAX_WORDS];
  int          length [2];
  bit          has_next = 1'b0;
  bit          loaded = 1'b0;
  string       cases_dir = "tests/cases";
  string       names [$];

  // stream state
  int    position [2];
  int    packet [2];
  int    packet_word [2];
  bit    alive [2];
  string reason [2];
  int    cycle = 0;
  int    words_seen = 0;
  int    packets_seen = 0;
  bit    reported = 1'b0;

  function automatic int read_file(input string path);
    int handle;
    int count;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_WORDS; i++) begin
      file_words[i] = UNUSED;
    end
    $readmemh(path, file_words);
    count = 0;
    while (count < MAX_WORDS && file_words[count] != UNUSED) begin
      count++;
    end
    return count;
  endfunction

  function automatic void append(input int stream, input int count);
    for (int i = 0; i < count; i++) begin
      if (stream == 0) own_words[length[0] + i] = file_words[i];
      else next_words[length[1] + i] = file_words[i];
    end
    length[stream] += count;
  endfunction

  function automatic logic [35:0] entry(input int stream, input int index);
    return stream == 0 ? own_words[index] : next_words[index];
  endfunction

  // Cases of the run, from the bench's +test and +then. A case with a second
  // legal outcome in next/ gives a second stream, and the run passes when
  // the words match one stream from end to end.
  initial begin : load
    string test;
    string then;
    int    count;
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("test=%s", test)) names.push_back(test);
    if ($value$plusargs("then=%s", then)) names.push_back(then);
    length[0] = 0;
    length[1] = 0;
    loaded = names.size() > 0;
    foreach (names[n]) begin
      count = read_file({cases_dir, "/", names[n], "/equalizer.hex"});
      if (count <= 0 || length[0] + count > MAX_WORDS) begin
        $display("EQ INPUT FAIL: no equalizer words for run %s in %s", names[n], cases_dir);
        loaded = 1'b0;
        break;
      end
      append(0, count);
      count = read_file({cases_dir, "/", names[n], "/next/equalizer.hex"});
      if (count > 0) begin
        has_next = 1'b1;
      end else begin
        count = read_file({cases_dir, "/", names[n], "/equalizer.hex"});
      end
      append(1, count);
    end
    for (int s = 0; s < 2; s++) begin
      position[s] = 0;
      packet[s] = -1;
      packet_word[s] = 0;
      alive[s] = 1'b1;
    end
  end

  function automatic void stop_stream(input int stream, input string message);
    alive[stream] = 1'b0;
    reason[stream] = message;
  endfunction

  // One received word against one stream. A cut packet may end at any word,
  // so its remaining words are skipped at the next packet's first word.
  function automatic void follow(input int stream);
    logic [35:0] expected;
    if (in_first) begin
      while (position[stream] < length[stream] && !entry(stream, position[stream])[32]
             && entry(stream, position[stream])[33]) begin
        position[stream]++;
      end
    end
    if (position[stream] >= length[stream]) begin
      stop_stream(stream, $sformatf("word %08x after the last expected one", in_word));
      return;
    end
    expected = entry(stream, position[stream]);
    if (in_first != expected[32]) begin
      stop_stream(stream, $sformatf("packet %0d word %0d: eq_first %b, expected %b", packet[stream],
                                    62 + packet_word[stream], in_first, expected[32]));
      return;
    end
    if (in_first) begin
      packet[stream]++;
      packet_word[stream] = 0;
    end
    if (in_word !== expected[31:0]) begin
      stop_stream(stream, $sformatf("packet %0d word %0d is %08x, expected %08x", packet[stream],
                                    62 + packet_word[stream], in_word, expected[31:0]));
      return;
    end
    if (in_last != (!expected[33] && packet_word[stream] == PACKET_READS - 1)) begin
      stop_stream(stream, $sformatf("packet %0d word %0d: eq_last %b", packet[stream], 62 + packet_word[stream],
                                    in_last));
      return;
    end
    position[stream]++;
    packet_word[stream]++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (loaded && rst_n && in_valid) begin
      words_seen++;
      packets_seen += int'(in_first);
      for (int s = 0; s < 2; s++) begin
        if (alive[s]) follow(s);
      end
      if (!alive[0] && !alive[1] && !reported) begin
        reported = 1'b1;
        $display("EQ INPUT FAIL cycle %0d: %s%s", cycle, reason[0],
                 has_next && reason[1] != reason[0] ? {"; against next/: ", reason[1]} : "");
      end
    end
  end

  // A stream passes when every word came, apart from the end of a cut packet.
  function automatic bit complete(input int stream);
    int index;
    index = position[stream];
    while (index < length[stream] && !entry(stream, index)[32] && entry(stream, index)[33]) begin
      index++;
    end
    return alive[stream] && index == length[stream];
  endfunction

  final begin
    if (!loaded) begin
      $display("EQ INPUT FAIL: no words to compare");
    end else if (complete(0) && (!has_next || !complete(1))) begin
      $display("EQ INPUT PASS: %0d words in %0d packets, as the case files give them", words_seen, packets_seen);
    end else if (has_next && complete(1) && !complete(0)) begin
      $display("EQ INPUT PASS: %0d words in %0d packets, as next/ gives them", words_seen, packets_seen);
    end else if (has_next && complete(0) && complete(1)) begin
      $display("EQ INPUT FAIL: the words match both outcomes, so the case does not tell them apart");
    end else if (!reported) begin
      $display("EQ INPUT FAIL: %0d words in %0d packets, expected %0d words (%s)", words_seen, packets_seen,
               length[0], alive[0] ? "words missing" : reason[0]);
    end
  end

endmodule

bind eq eq_input_monitor u_input_monitor (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .in_first (in_first),
  .in_last  (in_last),
  .in_word  (in_word)
);
