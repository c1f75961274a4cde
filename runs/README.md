# Runs

The table lists every run that decided something. Slack is at SS with 5%
derates and the specification's uncertainty; hold is at FF. Figures of the
top rest on the typical-only SRAM model, and those of top-place-1 and
top-cts-1 also on a provisional tile abstract, so they are estimates. A dash marks a figure that the run did not produce.

| Run | Level | Stage reached | WNS (ps) | TNS (ps) | Hold WNS (ps) | GR overflow | DRC | Cell area (um2) | Cells | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| rows-32..48 | pa_tile | synthesis | - | - | - | - | - | 3,033 to 4,234 | 21,873 to 31,145 | synth_rf_rows.rst |
| tile-place-1 | pa_tile | detailed placement, repaired | +0.6 (-77.6 before repair) | 0 | - | - | - | 3,367 (43.2%) | 25,000 after synthesis | tile_place_1.rst |
| tile-grt-1 | pa_tile | global route | -58.5 | -1,405 | -11.9 | 0 | - | 47.3% | 26,350 | tile_place_1.rst |
| tile-route-1 | pa_tile | detailed route, stopped at the session's end in its 4th iteration | - | - | - | 0 | 1,286 router violations | - | - | tile_place_1.rst |
| top-place-1 | murrelet_pa | detailed placement, repaired | 0.0 (estimate) | 0 | +9.7, ideal clocks | - | - | 34,634 with macros | 14,133 after synthesis | top_place_1.rst |
| top-cts-1 | murrelet_pa | clock tree, stopped | - | - | -78 | - | - | - | - | top_place_1.rst |
| top-place-2 | murrelet_pa | detailed placement, repaired, tile views from its tree | -242.9 | -5,974 | - | - | - | - | - | top_place_2.rst |

Pictures: `pa_tile_placed.png` (tile-place-1, cells coloured by unit) and
`murrelet_pa_placed.png` (top-place-2).
