# one wire of a held net on M5 moved, which the layer comparison must report
0,/^      NEW M5 ( [0-9]* /s/^      NEW M5 ( \([0-9]*\) /      NEW M5 ( \10 /
