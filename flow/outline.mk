# first estimate, 0.61 mm2 of cells and 0.79 mm2 of macros at 52%; make outline redoes it
export DCE_CORE_WIDTH = 2004.00
export DCE_CORE_HEIGHT = 1334.34
export CORE_AREA = 10.08 11.34 2014.08 1345.68
export DIE_AREA = 0 0 2024.16 1357.02
