# ============================================================================
# kit_models.py  Run-time ASAP7 cell models for every threshold
# ============================================================================

import glob
import os
import re

from netlist import InputError

PHYSICAL_CELLS = ['TAPCELL', 'TAPCELL_WITH_FILLER', 'FILLER', 'FILLERxp5',
                  'DECAPx1', 'DECAPx2', 'DECAPx4', 'DECAPx6', 'DECAPx10']


def cell_model_files(flow_home, out_dir):
    """Kit models of the RVT cells, plus run-time copies for LVT and SLVT.

    The kit ships models of the RVT cells only. The LVT and SLVT cells have
    the same functions, so their models are the RVT ones under the other
    names, without the user primitives, which the RVT files already define.
    """
    stock = sorted(glob.glob(os.path.join(flow_home, 'platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v')))
    if len(stock) < 5:
        raise InputError(f'kit cell models not found under {flow_home}/platforms/asap7/verilog/stdcell')

    os.makedirs(out_dir, exist_ok=True)
    generated = os.path.join(out_dir, 'asap7_cells_l_sl.v')
    with open(generated, 'w') as out:
        out.write('// Written by scripts/kit_models.py from the kit RVT models; not edited by hand.\n')
        for path in stock:
            text = open(path).read()
            text = re.sub(r'^primitive\b.*?^endprimitive\b', '', text, flags=re.M | re.S)
            for vt in ('L', 'SL'):
                out.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{vt}', text))
                out.write('\n')
        for vt in ('R', 'L', 'SL'):
            for cell in PHYSICAL_CELLS:
                out.write(f'module {cell}_ASAP7_75t_{vt};\nendmodule\n')
    return stock + [generated]
