{
  "comment": "Revision 1 in spare cells: LOG_FILLED, STATUS bit 2, ID and IDCODE. Taps are found by their function, nearest the group that uses them, and spares by group and kind.",
  "held": {
    "scan_en": 0,
    "test_mode": 0
  },
  "weights": {
    "apb_psel": 0.875,
    "apb_penable": 0.5,
    "apb_pwrite": 0.25,
    "apb_paddr*": 0.0625,
    "apb_pstrb*": 0.75,
    "u_pclk_reset.u_stage2*": 0.9375
  },
  "registers": {
    "spare_apb_sdfh": "u_apb.filled_q"
  },
  "changed": [
    "u_apb.filled_q",
    "u_apb.read_data_q[0]",
    "u_apb.read_data_q[1]",
    "u_apb.read_data_q[2]",
    "u_tap.idcode_shift[28]"
  ],
  "taps": {
    "access": {
      "equal": "P('apb_psel') & P('apb_penable')"
    },
    "strobe": {
      "equal": "P('apb_pstrb[0]')"
    },
    "bit1": {
      "port": "apb_pwdata[1]"
    },
    "clear_write_n": {
      "equal": "~R('u_apb.clear_write_q')"
    },
    "full_n": {
      "equal": "~R('u_full_sync.stage2')"
    },
    "reset": {
      "equal": "~PIN('u_pclk_reset.u_bypass.u_join', 'Y')"
    },
    "data0": {
      "pin": "u_apb.read_data_q[0]/D"
    },
    "data1": {
      "pin": "u_apb.read_data_q[1]/D"
    },
    "data2": {
      "pin": "u_apb.read_data_q[2]/D"
    },
    "idcode28": {
      "pin": "u_tap.idcode_shift[28]/D"
    },
    "status_select": {
      "equal": "ADDRESS(0x004)"
    },
    "status_read": {
      "and_with": "status_select",
      "equal": "P('apb_psel') & ~P('apb_penable') & ~P('apb_pwrite') & PIN('u_pclk_reset.u_bypass.u_join', 'Y') & ADDRESS(0x004)"
    },
    "id_read": {
      "and_with": "data0",
      "equal": "DELTA('u_apb.read_data_q[1]')"
    },
    "capture_idcode": {
      "and_pair": "DELTA('u_tap.idcode_shift[28]')",
      "cone_of": "u_tap.idcode_shift*"
    },
    "filled_n": {
      "spare_output": "filled/QN"
    }
  },
  "gates": [
    {
      "name": "bit1_buffer",
      "group": "apb",
      "kind": "buf",
      "pins": {
        "A": "bit1"
      }
    },
    {
      "name": "strobe_access",
      "group": "apb",
      "kind": "nand2",
      "pins": {
        "A": "access",
        "B": "strobe"
      }
    },
    {
      "name": "clear_select",
      "group": "apb",
      "kind": "nor2",
      "pins": {
        "A": "strobe_access",
        "B": "clear_write_n"
      }
    },
    {
      "name": "filled_kept",
      "group": "apb",
      "kind": "aoi21",
      "pins": {
        "A1": "clear_select",
        "A2": "bit1_buffer",
        "B": "filled_n"
      }
    },
    {
      "name": "filled_kept_n",
      "group": "apb",
      "kind": "inv",
      "pins": {
        "A": "filled_kept"
      }
    },
    {
      "name": "full_repeat1",
      "group": "c7r0",
      "kind": "buf",
      "pins": {
        "A": "full_n"
      }
    },
    {
      "name": "full_repeat2",
      "group": "c5r0",
      "kind": "buf",
      "pins": {
        "A": "full_repeat1"
      }
    },
    {
      "name": "full_repeat3",
      "group": "c3r0",
      "kind": "buf",
      "pins": {
        "A": "full_repeat2"
      }
    },
    {
      "name": "full_repeat4",
      "group": "c1r0",
      "kind": "buf",
      "pins": {
        "A": "full_repeat3"
      }
    },
    {
      "name": "filled_next",
      "group": "c0r0",
      "kind": "aoi21",
      "pins": {
        "A1": "full_repeat4",
        "A2": "filled_kept_n",
        "B": "reset"
      }
    },
    {
      "name": "filled",
      "group": "apb",
      "kind": "sdfh",
      "pins": {
        "D": "filled_next"
      }
    },
    {
      "name": "filled_q",
      "group": "apb",
      "kind": "inv",
      "pins": {
        "A": "filled_n"
      }
    },
    {
      "name": "status_flag_n",
      "group": "tap",
      "kind": "aoi21",
      "pins": {
        "A1": "status_read",
        "A2": "filled_q",
        "B": "data1"
      }
    },
    {
      "name": "status_flag",
      "group": "tap",
      "kind": "inv",
      "pins": {
        "A": "status_flag_n"
      }
    },
    {
      "name": "data2_next",
      "group": "apb",
      "kind": "ao22",
      "pins": {
        "A1": "status_select",
        "A2": "status_flag",
        "B1": "data2",
        "B2": "HIGH"
      }
    },
    {
      "name": "data0_n",
      "group": "tap",
      "kind": "inv",
      "pins": {
        "A": "data0"
      }
    },
    {
      "name": "data0_next",
      "group": "tap",
      "kind": "nor2",
      "pins": {
        "A": "data0_n",
        "B": "id_read"
      }
    },
    {
      "name": "data1_next",
      "group": "c0r0",
      "kind": "ao22",
      "pins": {
        "A1": "data0",
        "A2": "id_read",
        "B1": "data1",
        "B2": "HIGH"
      }
    },
    {
      "name": "idcode28_next",
      "group": "tap",
      "kind": "ao22",
      "pins": {
        "A1": "capture_idcode.0",
        "A2": "capture_idcode.1",
        "B1": "idcode28",
        "B2": "HIGH"
      }
    }
  ],
  "reconnect": {
    "u_apb.read_data_q[0]/D": "data0_next",
    "u_apb.read_data_q[1]/D": "data1_next",
    "u_apb.read_data_q[2]/D": "data2_next",
    "u_tap.idcode_shift[28]/D": "idcode28_next"
  }
}
