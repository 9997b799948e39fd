/* Cut by tests/cases/cut_model.py from build/views/a/rcp_fast.lib of run final-10 to clk_core, clk_rx, rpt_valid, rx_valid */
/* Edited: the early clock-to-output of rpt_valid (its timing group with the sdf_cond) holds
   the values of the slow corner's model, as a session with several corners loaded can write them */
library (rcp_fast) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  voltage_map("VDD", 1.32);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039131,0.0966,0.174,0.3294,0.6408,1.263,2.504408");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039131,0.0966,0.174,0.3294,0.6408,1.263,2.504408");
  }
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039165,0.0966,0.174,0.3294,0.6408,1.263,2.506578");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039165,0.0966,0.174,0.3294,0.6408,1.263,2.506578");
  }
  lu_table_template(template_15) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.504408");
    index_2("0.0054531,0.0234,0.18,0.3");
  }
  lu_table_template(template_16) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0054531,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_17) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0054531,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_27) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039165,0.0966,0.174,0.3294,0.6408,1.263,2.506578");
    index_2("0,0.0186,0.039154,0.0966,0.174,0.3294,0.6408,1.263,2.505831");
  }

  cell ("rcp") {
    area : 6455916.710;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0453;
      rise_capacitance : 0.045347;
      rise_capacitance_range (0.045347, 0.045347);
      fall_capacitance : 0.044897;
      fall_capacitance_range (0.044897, 0.044897);
      max_transition : 2.50441;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.27205,0.27285,0.27373,0.27615,0.2793,0.28382,0.29239,0.30837,0.33964");
        }
        fall_constraint(template_1) {
 values("0.20404,0.20472,0.20546,0.20752,0.20832,0.20928,0.20822,0.20261,0.18538");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.48419");
        }
        fall_constraint(scalar) {
          values("3.48419");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.52179,0.5292,0.53737,0.55983,0.58017,0.60843,0.64842,0.70565,0.78802");
        }
        cell_fall(template_2) {
 values("0.53057,0.53791,0.54602,0.56829,0.58745,0.61394,0.64911,0.69555,0.75366");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("0.88814,0.89555,0.90372,0.92617,0.94652,0.97478,1.01477,1.07201,1.15437");
        }
        cell_fall(template_2) {
 values("0.84865,0.85599,0.8641,0.88637,0.90554,0.93202,0.9672,1.01364,1.07175");
        }
      }
    }
    pin("clk_rx") {
      direction : input;
      clock : true;
      capacitance : 0.0237;
      rise_capacitance : 0.023667;
      rise_capacitance_range (0.023667, 0.023667);
      fall_capacitance : 0.023218;
      fall_capacitance_range (0.023218, 0.023218);
      max_transition : 2.50658;
      timing() {
        related_pin : "clk_rx";
        timing_type : min_pulse_width;
        rise_constraint(template_5) {
 values("0.10105,0.10185,0.10274,0.10521,0.10845,0.11299,0.1216,0.13763,0.16901");
        }
        fall_constraint(template_5) {
 values("0.15196,0.15263,0.15337,0.15541,0.15616,0.15715,0.15611,0.15047,0.13315");
        }
      }
      timing() {
        related_pin : "clk_rx";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2.15254");
        }
        fall_constraint(scalar) {
          values("2.15254");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_6) {
 values("0.50476,0.51213,0.52029,0.54299,0.56358,0.59211,0.63232,0.68971,0.77221");
        }
        cell_fall(template_6) {
 values("0.52025,0.52755,0.53563,0.55812,0.57747,0.60422,0.6396,0.68617,0.74432");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_6) {
 values("0.52671,0.53408,0.54224,0.56494,0.58553,0.61406,0.65427,0.71166,0.79416");
        }
        cell_fall(template_6) {
 values("0.53721,0.54451,0.5526,0.57508,0.59443,0.62118,0.65656,0.70313,0.76128");
        }
      }
    }
    pin("rpt_valid") {
      direction : output;
      capacitance : 0.0055;
      rise_capacitance : 0.005453;
      rise_capacitance_range (0.005453, 0.005453);
      fall_capacitance : 0.005453;
      fall_capacitance_range (0.005453, 0.005453);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_15) {
 values("2.83243,2.91106,3.59286,4.11442",\
 "2.88821,2.96684,3.64864,4.1702",\
 "2.92343,3.00206,3.68387,4.20542",\
 "2.97988,3.05851,3.74031,4.26187",\
 "3.05983,3.13846,3.82027,4.34182",\
 "3.1705,3.24913,3.93094,4.45249",\
 "3.32649,3.40512,4.08693,4.60848");
        }
        rise_transition(template_16) {
 values("0.02491,0.06628,0.10605,0.17226,0.46919,0.77896");
        }
        cell_fall(template_15) {
 values("2.79138,2.86097,3.44134,3.88522",\
 "2.84716,2.91675,3.49712,3.941",\
 "2.88238,2.95198,3.53235,3.97622",\
 "2.93883,3.00842,3.58879,4.03267",\
 "3.01878,3.08838,3.66874,4.11262",\
 "3.12945,3.19905,3.77941,4.22329",\
 "3.28544,3.35504,3.9354,4.37928");
        }
        fall_transition(template_17) {
 values("0.02127,0.0548,0.08644,0.13973,0.22944,0.37964,0.62944");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_15) {
 values("1.11709,1.15235,1.43109,1.64425",\
 "1.15512,1.19038,1.46913,1.68228",\
 "1.17546,1.21072,1.48947,1.70263",\
 "1.20372,1.23898,1.51773,1.73089",\
 "1.24371,1.27897,1.55772,1.77087",\
 "1.30095,1.33621,1.61496,1.82811",\
 "1.38331,1.41857,1.69732,1.91047");
        }
        rise_transition(template_16) {
 values("0.02494,0.06631,0.10608,0.17229,0.46923,0.77899");
        }
        cell_fall(template_15) {
 values("1.10381,1.13512,1.36941,1.54853",\
 "1.14185,1.17315,1.40744,1.58656",\
 "1.16219,1.19349,1.42779,1.6069",\
 "1.19045,1.22175,1.45605,1.63516",\
 "1.23044,1.26174,1.49603,1.67515",\
 "1.28767,1.31898,1.55327,1.73239",\
 "1.37004,1.40134,1.63563,1.81475");
        }
        fall_transition(template_17) {
 values("0.02127,0.0548,0.08644,0.13973,0.22944,0.37964,0.62944");
        }
      }
    }
    pin("rx_valid") {
      direction : input;
      capacitance : 0.0222;
      rise_capacitance : 0.022166;
      rise_capacitance_range (0.022166, 0.022166);
      fall_capacitance : 0.021939;
      fall_capacitance_range (0.021939, 0.021939);
      max_transition : 2.50583;
      timing() {
        related_pin : "clk_rx";
        timing_type : hold_rising;
        rise_constraint(template_27) {
 values("0.20274,0.19577,0.18808,0.16678,0.1478,0.12187,0.08511,0.03327,-0.04201",\
 "0.21048,0.20352,0.19582,0.17452,0.15554,0.12961,0.09285,0.04102,-0.03427",\
 "0.21904,0.21208,0.20439,0.18308,0.1641,0.13817,0.10142,0.04958,-0.0257",\
 "0.24287,0.23591,0.22822,0.20692,0.18794,0.16201,0.12525,0.07341,-0.00187",\
 "0.2645,0.25754,0.24985,0.22854,0.20956,0.18363,0.14688,0.09504,0.01976",\
 "0.29445,0.28749,0.2798,0.2585,0.23952,0.21359,0.17683,0.12499,0.04971",\
 "0.33667,0.32971,0.32202,0.30072,0.28173,0.25581,0.21905,0.16721,0.09193",\
 "0.39694,0.38998,0.38228,0.36098,0.342,0.31607,0.27932,0.22748,0.15219",\
 "0.48356,0.4766,0.46891,0.44761,0.42863,0.4027,0.36594,0.3141,0.23882");
        }
        fall_constraint(template_27) {
 values("0.23005,0.22305,0.21532,0.19394,0.17595,0.15132,0.11937,0.0773,0.02602",\
 "0.23779,0.23079,0.22307,0.20168,0.18369,0.15906,0.12712,0.08504,0.03376",\
 "0.24635,0.23936,0.23163,0.21025,0.19225,0.16762,0.13568,0.0936,0.04232",\
 "0.27018,0.26319,0.25546,0.23408,0.21609,0.19146,0.15951,0.11744,0.06616",\
 "0.29181,0.28482,0.27709,0.25571,0.23772,0.21308,0.18114,0.13906,0.08778",\
 "0.32176,0.31477,0.30704,0.28566,0.26767,0.24303,0.21109,0.16901,0.11774",\
 "0.36398,0.35699,0.34926,0.32788,0.30989,0.28525,0.25331,0.21123,0.15996",\
 "0.42425,0.41726,0.40953,0.38814,0.37015,0.34552,0.31358,0.2715,0.22022",\
 "0.51087,0.50388,0.49615,0.47477,0.45678,0.43214,0.4002,0.35813,0.30685");
        }
      }
      timing() {
        related_pin : "clk_rx";
        timing_type : setup_rising;
        rise_constraint(template_27) {
 values("0.36248,0.37021,0.37876,0.40244,0.4236,0.45255,0.49362,0.55171,0.6362",\
 "0.35548,0.36321,0.37175,0.39543,0.41659,0.44555,0.48662,0.54471,0.62919",\
 "0.34773,0.35546,0.36401,0.38769,0.40885,0.4378,0.47887,0.53696,0.62145",\
 "0.32617,0.3339,0.34244,0.36612,0.38728,0.41624,0.45731,0.5154,0.59988",\
 "0.3066,0.31433,0.32288,0.34656,0.36772,0.39667,0.43774,0.49583,0.58031",\
 "0.2795,0.28723,0.29578,0.31946,0.34062,0.36957,0.41064,0.46873,0.55321",\
 "0.2413,0.24903,0.25758,0.28126,0.30242,0.33137,0.37244,0.43053,0.51502",\
 "0.18678,0.19451,0.20305,0.22673,0.24789,0.27685,0.31791,0.37601,0.46049",\
 "0.1084,0.11613,0.12468,0.14836,0.16952,0.19847,0.23954,0.29763,0.38211");
        }
        fall_constraint(template_27) {
 values("0.33096,0.33867,0.34719,0.37076,0.39055,0.41779,0.4538,0.5015,0.56003",\
 "0.32396,0.33167,0.34019,0.36375,0.38354,0.41078,0.44679,0.49449,0.55302",\
 "0.31621,0.32392,0.33244,0.356,0.37579,0.40304,0.43905,0.48675,0.54527",\
 "0.29465,0.30235,0.31087,0.33444,0.35423,0.38147,0.41748,0.46518,0.52371",\
 "0.27508,0.28279,0.29131,0.31487,0.33466,0.3619,0.39792,0.44562,0.50414",\
 "0.24798,0.25569,0.26421,0.28777,0.30756,0.3348,0.37081,0.41852,0.47704",\
 "0.20978,0.21749,0.22601,0.24958,0.26937,0.29661,0.33262,0.38032,0.43885",\
 "0.15526,0.16296,0.17148,0.19505,0.21484,0.24208,0.27809,0.32579,0.38432",\
 "0.07688,0.08459,0.09311,0.11667,0.13646,0.1637,0.19972,0.24742,0.30594");
        }
      }
    }
  }

}
