import os

import pya

LEF_FOLDER = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"


def load_options():
    """DEF reading options with the technology, cell and macro LEFs of the platform"""
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = [LEF_FOLDER + name for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )]
    return options
