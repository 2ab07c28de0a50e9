import subprocess
import sys
from pathlib import Path

import pytest

import gen_layout_cases as cases

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases" / "layout"
ABSTRACT = CASES / "lane_abstract.lef"


def run(script, *arguments):
    done = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


def failed_items(output):
    return {line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL ")}


def floorplan(level, design, settings):
    extra = ["--lef", ABSTRACT] if level == "top" else []
    return run("check_floorplan.py", "--level", level, "--def", design, "--settings", settings, *extra)


def test_committed_cases_are_generated(tmp_path):
    cases.main(["gen_layout_cases.py", str(tmp_path)])
    for name in cases.committed():
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), name


# good layouts pass

def test_good_lane_passes():
    code, output = floorplan("lane", CASES / "lane_good.def", CASES / "lane_good.mk")
    assert code == 0, output
    code, output = run("check_vt_share.py", CASES / "lane_good.def")
    assert code == 0, output
    code, output = run("check_spares.py", "--level", "lane", "--def", CASES / "lane_good.def")
    assert code == 0, output


def test_good_top_passes():
    code, output = floorplan("top", CASES / "top_good.def", CASES / "top_good.mk")
    assert code == 0, output
    code, output = run("check_spares.py", "--level", "top", "--def", CASES / "top_good.def", "--lef", ABSTRACT)
    assert code == 0, output


# committed bad layouts fail

def test_bad_lane_floorplan_fails():
    code, output = floorplan("lane", CASES / "lane_bad_floorplan.def", CASES / "lane_bad_floorplan.mk")
    assert code == 1, output
    assert {"macros/u_res1/orient", "macros/u_res1/pins", "pins/sides", "layers/settings", "layers/signal",
            "scan/chain3", "scan/stitched"} <= failed_items(output), output


def test_bad_top_floorplan_fails():
    code, output = floorplan("top", CASES / "top_bad_floorplan.def", CASES / "top_good.mk")
    assert code == 1, output
    assert {"channels/u_lane0_u_lane1/cells", "channels/u_lane1_u_lane2", "macros/u_cub1/pins",
            "scan/chain9", "scan/chain10"} <= failed_items(output), output


def test_bad_slvt_fails():
    code, output = run("check_vt_share.py", CASES / "lane_bad_slvt.def")
    assert code == 1, output
    assert "vt_share" in failed_items(output)


def test_bad_spares_fail():
    code, output = run("check_spares.py", "--level", "lane", "--def", CASES / "lane_bad_spares.def")
    assert code == 1, output
    assert {"spares/area", "spares/reach/buffer", "spares/reach/flop"} <= failed_items(output), output


# each fault alone

LANE_ITEMS = {
    "aspect": ("check_floorplan.py", "aspect"),
    "utilization": ("check_floorplan.py", "utilization"),
    "res_orient": ("check_floorplan.py", "macros/u_res1/orient"),
    "res_west": ("check_floorplan.py", "macros/u_res0/west"),
    "pin_side": ("check_floorplan.py", "pins/sides"),
    "pin_layer": ("check_floorplan.py", "pins/layers"),
    "routed_layer": ("check_floorplan.py", "layers/signal"),
    "chain_broken": ("check_floorplan.py", "scan/chain3"),
    "chain_length": ("check_floorplan.py", "scan/balance"),
    "plain_flop": ("check_floorplan.py", "scan/plain_flops"),
    "slvt": ("check_vt_share.py", "vt_share"),
    "spare_area": ("check_spares.py", "spares/area"),
    "spare_reach": ("check_spares.py", "spares/reach/buffer"),
}


def test_every_lane_fault_has_an_item():
    assert set(LANE_ITEMS) == set(cases.LANE_FAULTS)


@pytest.mark.parametrize("fault", sorted(LANE_ITEMS))
def test_lane_fault_is_caught(tmp_path, fault):
    script, item = LANE_ITEMS[fault]
    design, settings = tmp_path / "lane.def", tmp_path / "lane.mk"
    design.write_text(cases.lane(frozenset({fault})))
    settings.write_text(cases.lane_settings(frozenset({fault})))
    if script == "check_floorplan.py":
        code, output = floorplan("lane", design, settings)
    elif script == "check_spares.py":
        code, output = run(script, "--level", "lane", "--def", design)
    else:
        code, output = run(script, design)
    assert code == 1, output
    assert item in failed_items(output), output


TOP_ITEMS = {
    "channel_width": "channels/u_lane1_u_lane2",
    "channel_cells": "channels/u_lane0_u_lane1/cells",
    "lane_orient": "lanes/orient",
    "cub_pins": "macros/u_cub1/pins",
    "top_pin_side": "pins/sides",
    "pass_through": "scan/chain9",
}


@pytest.mark.parametrize("fault", sorted(TOP_ITEMS))
def test_top_fault_is_caught(tmp_path, fault):
    assert set(TOP_ITEMS) == set(cases.TOP_FAULTS)
    design = tmp_path / "top.def"
    design.write_text(cases.top(frozenset({fault})))
    code, output = floorplan("top", design, CASES / "top_good.mk")
    assert code == 1, output
    assert TOP_ITEMS[fault] in failed_items(output), output


# a check that cannot run fails

def test_missing_inputs_fail(tmp_path):
    code, output = floorplan("lane", tmp_path / "absent.def", CASES / "lane_good.mk")
    assert code == 2 and output.startswith("ERROR"), output
    code, output = floorplan("lane", CASES / "lane_good.def", tmp_path / "absent.mk")
    assert code == 2, output
    code, output = run("check_vt_share.py", tmp_path / "absent.v")
    assert code == 2, output
    truncated = tmp_path / "cut.def"
    truncated.write_text((CASES / "lane_good.def").read_text()[:20000])
    code, output = run("check_spares.py", "--level", "lane", "--def", truncated)
    assert code == 2, output


def test_unknown_master_fails(tmp_path):
    design = tmp_path / "top.def"
    design.write_text(cases.top())
    code, output = run("check_floorplan.py", "--level", "top", "--def", design, "--settings", CASES / "top_good.mk")
    assert code == 2 and "sbt_lane" in output, output


def test_missing_routing_layer_setting_fails(tmp_path):
    settings = tmp_path / "empty.mk"
    settings.write_text("export CORE_UTILIZATION = 56\n")
    code, output = floorplan("lane", CASES / "lane_good.def", settings)
    assert code == 1 and "layers/settings" in failed_items(output), output
