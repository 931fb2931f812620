// ============================================================================
// bpe_tb_case.svh : case file loader
// ============================================================================

  localparam int MAX_RECORDS = 4096;

  logic [RECORD_BITS-1:0] case_records [MAX_RECORDS];

  set_record_t    sets[$];
  plan_record_t   plans[$];
  int             plan_first[$];
  symbol_record_t symbols[$];
  logic [123:0]   own_words[$];
  logic [123:0]   west_words[$];
  logic [123:0]   merged_words[$];

  task automatic load_case(string name);
    word_record_t word;
    int           index;

    for (int i = 0; i < MAX_RECORDS; i++)
      case_records[i] = '0;
    $readmemh({CASE_FOLDER, "/", name, ".hex"}, case_records);

    for (int i = 0; i < MAX_RECORDS; i++) begin
      case (case_records[i][RECORD_BITS-1 -: 8])
        RECORD_SET:
          sets.push_back(set_record_t'(case_records[i]));
        RECORD_PLAN: begin
          plans.push_back(plan_record_t'(case_records[i]));
          plan_first.push_back(symbols.size());
          for (int port = 0; port < PORTS; port++) begin
            own_words.push_back('0);
            west_words.push_back('0);
            merged_words.push_back('0);
          end
        end
        RECORD_SYMBOL:
          symbols.push_back(symbol_record_t'(case_records[i]));
        RECORD_WORD: begin
          word  = word_record_t'(case_records[i]);
          index = PORTS * (plans.size() - 1) + int'(word.port);
          case (word.role)
            ROLE_OWN:    own_words[index]    = word.list;
            ROLE_WEST:   west_words[index]   = word.list;
            ROLE_MERGED: merged_words[index] = word.list;
            default:     fail("word record with an unknown role");
          endcase
        end
        default: ;
      endcase
    end

    check(sets.size() > 0 && plans.size() > 0, $sformatf("case file %0s holds no sets or plans", name));
  endtask

  function automatic logic [7:0] plan_slot(int plan);
    return plans[plan].slot;
  endfunction

  function automatic logic [123:0] own_word(int plan, int port);
    return own_words[PORTS * plan + port];
  endfunction

  function automatic logic [123:0] west_word(int plan, int port);
    return west_words[PORTS * plan + port];
  endfunction

  function automatic logic [123:0] merged_word(int plan, int port);
    return merged_words[PORTS * plan + port];
  endfunction
