{
  "generated_by": "scripts/eco_map.py, from the start database's netlist and DEF",
  "start": "build/ecru_pgv/5_final.odb",
  "spares": [
    {
      "instance": "spare_29_buf",
      "cluster": 29,
      "master": "BUFx2_ASAP7_75t_R",
      "function": "privileged",
      "pins": {
        "A": "ahb_hprot[1]",
        "Y": "eco_privileged"
      }
    },
    {
      "instance": "spare_29_inv0",
      "cluster": 29,
      "master": "INVx1_ASAP7_75t_R",
      "function": "privileged",
      "pins": {
        "A": "eco_privileged",
        "Y": "eco_user"
      }
    },
    {
      "instance": "spare_29_nand2",
      "cluster": 29,
      "master": "NAND2x1_ASAP7_75t_R",
      "function": "refusal",
      "pins": {
        "A": "net7",
        "B": "net6",
        "Y": "eco_not_clear_alias"
      }
    },
    {
      "instance": "spare_29_aoi22",
      "cluster": 29,
      "master": "AOI22x1_ASAP7_75t_R",
      "function": "refusal",
      "pins": {
        "A1": "eco_privileged",
        "A2": "spare_29_one",
        "B1": "_09622_",
        "B2": "eco_not_clear_alias",
        "Y": "eco_refused"
      }
    },
    {
      "instance": "spare_29_or2",
      "cluster": 29,
      "master": "OR2x2_ASAP7_75t_R",
      "function": "refusal",
      "pins": {
        "A": "_16488_",
        "B": "eco_refused",
        "Y": "eco_bad_word"
      }
    },
    {
      "instance": "spare_29_nor2",
      "cluster": 29,
      "master": "NOR2x1_ASAP7_75t_R",
      "function": "clear",
      "pins": {
        "A": "eco_user",
        "B": "_16488_",
        "Y": "eco_privileged_word"
      }
    },
    {
      "instance": "spare_22_nand2",
      "cluster": 22,
      "master": "NAND2x1_ASAP7_75t_R",
      "function": "read data",
      "pins": {
        "A": "_09423_",
        "B": "_09615_",
        "Y": "eco_not_status_taken"
      }
    },
    {
      "instance": "spare_22_nor2",
      "cluster": 22,
      "master": "NOR2x1_ASAP7_75t_R",
      "function": "read data",
      "pins": {
        "A": "eco_not_status_taken",
        "B": "_09642_",
        "Y": "eco_status_taken"
      }
    },
    {
      "instance": "spare_22_and2",
      "cluster": 22,
      "master": "AND2x2_ASAP7_75t_R",
      "function": "denied",
      "pins": {
        "A": "_09423_",
        "B": "eco_refused",
        "Y": "eco_refusal_taken"
      }
    },
    {
      "instance": "spare_22_or2",
      "cluster": 22,
      "master": "OR2x2_ASAP7_75t_R",
      "function": "read data",
      "pins": {
        "A": "_09678_",
        "B": "eco_status_denied",
        "Y": "eco_hrdata_2_next"
      }
    },
    {
      "instance": "spare_27_nand2",
      "cluster": 27,
      "master": "NAND2x1_ASAP7_75t_R",
      "function": "clear",
      "pins": {
        "A": "eco_status_taken",
        "B": "eco_privileged_word",
        "Y": "eco_not_denied_clear"
      }
    },
    {
      "instance": "spare_27_inv0",
      "cluster": 27,
      "master": "INVx1_ASAP7_75t_R",
      "function": "denied",
      "pins": {
        "A": "spare_27_flop0_QN",
        "Y": "eco_denied"
      }
    },
    {
      "instance": "spare_27_aoi22",
      "cluster": 27,
      "master": "AOI22x1_ASAP7_75t_R",
      "function": "denied",
      "pins": {
        "A1": "eco_denied",
        "A2": "eco_not_denied_clear",
        "B1": "eco_refusal_taken",
        "B2": "spare_27_one",
        "Y": "eco_denied_held_n"
      }
    },
    {
      "instance": "spare_27_nor2",
      "cluster": 27,
      "master": "NOR2x1_ASAP7_75t_R",
      "function": "denied",
      "pins": {
        "A": "eco_denied_held_n",
        "B": "_09642_",
        "Y": "eco_denied_next"
      }
    },
    {
      "instance": "spare_27_and2",
      "cluster": 27,
      "master": "AND2x2_ASAP7_75t_R",
      "function": "read data",
      "pins": {
        "A": "eco_status_taken",
        "B": "eco_denied",
        "Y": "eco_status_denied"
      }
    },
    {
      "instance": "spare_27_or2",
      "cluster": 27,
      "master": "OR2x2_ASAP7_75t_R",
      "function": "read data",
      "pins": {
        "A": "_09750_",
        "B": "eco_status_taken",
        "Y": "eco_hrdata_8_next"
      }
    },
    {
      "instance": "spare_27_flop0",
      "cluster": 27,
      "master": "SDFHx1_ASAP7_75t_R",
      "function": "denied",
      "pins": {
        "CLK": "clknet_leaf_8_fabric_clk",
        "QN": "spare_27_flop0_QN",
        "D": "eco_denied_next",
        "SE": "net2861",
        "SI": "_00758_"
      }
    }
  ],
  "nets": [
    {
      "name": "_09423_",
      "kind": "tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "V1",
        "V2",
        "V3"
      ]
    },
    {
      "name": "_09615_",
      "kind": "tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "V1",
        "V2"
      ]
    },
    {
      "name": "_09622_",
      "kind": "tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "V1",
        "V2"
      ]
    },
    {
      "name": "_09642_",
      "kind": "tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "V1",
        "V2"
      ]
    },
    {
      "name": "_09678_",
      "kind": "loads moved and tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "V2"
      ]
    },
    {
      "name": "_09750_",
      "kind": "loads moved and tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "V2"
      ]
    },
    {
      "name": "_16488_",
      "kind": "loads moved and tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "M5",
        "V1",
        "V2",
        "V3",
        "V4"
      ]
    },
    {
      "name": "ahb_hprot[1]",
      "kind": "tapped",
      "start_layers": []
    },
    {
      "name": "eco_bad_word",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_denied",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_denied_held_n",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_denied_next",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_hrdata_2_next",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_hrdata_8_next",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_not_clear_alias",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_not_denied_clear",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_not_status_taken",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_privileged",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_privileged_word",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_refusal_taken",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_refused",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_status_denied",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_status_taken",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "eco_user",
      "kind": "new",
      "start_layers": []
    },
    {
      "name": "net6",
      "kind": "tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "M5",
        "V1",
        "V2",
        "V3",
        "V4"
      ]
    },
    {
      "name": "net7",
      "kind": "tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "V1",
        "V2",
        "V3"
      ]
    },
    {
      "name": "spare_22_zero",
      "kind": "loads removed",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "V1",
        "V2",
        "V3"
      ]
    },
    {
      "name": "spare_27_flop0_QN",
      "kind": "tapped",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "V2",
        "V3"
      ]
    },
    {
      "name": "spare_27_one",
      "kind": "tapped",
      "start_layers": []
    },
    {
      "name": "spare_27_zero",
      "kind": "loads removed",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "V1",
        "V2",
        "V3"
      ]
    },
    {
      "name": "spare_29_one",
      "kind": "tapped",
      "start_layers": []
    },
    {
      "name": "spare_29_zero",
      "kind": "loads removed",
      "start_layers": [
        "M1",
        "M2",
        "M3",
        "M4",
        "V1",
        "V2",
        "V3"
      ]
    }
  ]
}
