run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells_moved,record
flow-first-placement-128,detailed placement,42.6,0.0,-6.8,0.099,not routed,17570,,flow-first-placement.rst
flow-pin-edge-caps,detailed placement,44.7,0.0,-4.1,0.100,not routed,17268,,flow-pin-edge-caps.rst
flow-first-placement-64,detailed placement,47.6,0.0,-6.7,0.100,not routed,16157,,flow-first-placement.rst
flow-first-signoff-a,sign-off,40.3,0.0,5.2,0,1,16911,,flow-first-signoff.rst
flow-first-signoff-b,sign-off,41.5,0.0,2.7,0,0,16848,,flow-first-signoff.rst
ir-macro-power,sign-off (power and ir only),,,,,,,,ir-macro-power.rst
signoff-first-pass,sign-off,38.2,0.0,3.5,0,0,16848,,signoff-first-pass.rst
flow-margins-d,sign-off,37.9,0.0,11.8,0,0,16946,,flow-margins.rst
eco-dev-3,sign-off (fred_eco),38.1,0.0,6.0,0,0,16925,0,eco-first.rst
eco-release-route,ECO route (flow extraction),26.5,0.0,-23.9,0,0,,0,signoff-release.rst
eco-release-repair,ECO repair and route (flow extraction),26.1,0.0,12.1,0,0,17007,0,signoff-release.rst
signoff-release (fred),sign-off,37.9,0.0,11.8,0,0,16946,,signoff-release.rst
signoff-release (fred_eco),sign-off,37.9,0.0,11.8,0,0,17007,0,signoff-release.rst
flow-port-slack,routed (constraints after wires; sign-off extraction),51.9,0.0,12.2,0,0,16961,,flow-port-slack.rst
signoff-t101,sign-off slack and clocks only,52.8,0.0,12.2,0,0,16961,,flow-port-slack.rst
signoff-101 (fred),sign-off,52.8,0.0,12.2,0,0,16961,,signoff-101.rst
signoff-101 (fred_eco),sign-off,26.7,0.0,9.0,0,0,17023,0,signoff-101.rst
scan-order-trial,routed (flow extraction),36.1,0.0,12.4,0,0,16405,,scan-order.rst
scan-order-30,sign-off slack and clocks only,30.0,0.0,12.5,0,0,16314,,scan-order.rst
scan-order-20,sign-off slack and clocks only,63.9,0.0,12.3,0,0,16412,,scan-order.rst
scan-order,sign-off slack and clocks only,63.9,0.0,12.3,0,0,16412,,scan-order.rst
handoff-0 (fred),sign-off and hand-off views,52.8,0.0,12.2,0,0,16961,,handoff-hold-arcs.rst
handoff-0 (fred_eco),sign-off and hand-off views,26.7,0.0,9.0,0,0,17023,0,handoff-hold-arcs.rst
signoff-102 (fred),sign-off,52.8,0.0,12.2,0,0,16961,,signoff-102.rst
signoff-102 (fred_eco),sign-off,26.7,0.0,9.0,0,0,17023,0,signoff-102.rst
signoff-110a (fred_eco),sign-off (nearest-leaf ECO),64.0,0.0,10.4,0,0,,0,signoff-110.rst
signoff-110 (fred),sign-off,63.9,0.0,12.3,0,0,16412,,signoff-110.rst
signoff-110 (fred_eco),sign-off,62.4,0.0,11.1,0,0,16472,0,signoff-110.rst
signoff-111 (fred),sign-off at ae9ba22,63.9,0.0,12.3,0,0,16412,,signoff-111.rst
signoff-111 (fred_eco),sign-off at ae9ba22,62.4,0.0,11.1,0,0,16472,0,signoff-111.rst
spares-first (fred),sign-off (keeper trial),31.4,0.0,12.4,0,0,16506,,spares-first.rst
spares-first (fred_eco),sign-off (keeper trial),31.4,0.0,11.3,0,0,16566,0,spares-first.rst
metal-change (fred_metal),metal change (flow timing),49.1,0.0,10.1,0,0,16608,0,metal-change.rst
signoff-120 (fred),sign-off at 19395a7,69.3,0.0,10.1,0,0,16548,,signoff-120.rst
signoff-120 (fred_eco),sign-off at 19395a7,57.3,0.0,10.1,0,0,16608,0,signoff-120.rst
signoff-120 (fred_metal),sign-off at 19395a7,57.3,0.0,10.1,0,0,16608,0,signoff-120.rst
signoff-121 (fred),sign-off at 393ad7c,69.3,0.0,10.1,0,0,16548,,signoff-121.rst
signoff-121 (fred_eco),sign-off at 393ad7c,57.3,0.0,10.1,0,0,16608,0,signoff-121.rst
signoff-121 (fred_metal),sign-off at 393ad7c,57.3,0.0,10.1,0,0,16608,0,signoff-121.rst
metal-equivalence (fred_metal),equivalence of the metal netlist (no timing),,,,,,,,metal-equivalence.rst
causes-110 (fred),global route (ae9ba22 rebuilt),57.4,0.0,10.0,,not routed,16361,,release-121-causes.rst
causes-121 (fred),global route (build of signoff-121),55.2,0.0,10.0,,not routed,16502,,release-121-causes.rst
causes-leaf (fred),global route,26.3,0.0,10.0,,not routed,16486,,release-121-causes.rst
causes-lead2 (fred),global route,59.0,0.0,10.0,,not routed,16510,,release-121-causes.rst
causes-branch (fred),global route,25.6,0.0,10.0,,not routed,16462,,release-121-causes.rst
fast-margin (889 ps),routed fred of signoff-121 (flow timer at SS),63.0,0.0,,,,,,fast-margin.rst
fast-margin (800 ps),routed fred of signoff-121 at 800 ps (flow timer at SS),-23.3,-478.8,,,,,,fast-margin.rst
signoff-1210 (fred),sign-off at 97c5cb4,37.2,0.0,12.2,0,0,16506,,signoff-1210.rst
signoff-1210 (fred_eco),sign-off at 97c5cb4,37.2,0.0,9.9,0,0,16566,0,signoff-1210.rst
signoff-1210 (fred_metal),sign-off at 97c5cb4,37.2,0.0,9.9,0,0,16566,0,signoff-1210.rst
fast-first (fred_fast),global route (flow timer at SS),1.2,0.0,10.0,,not routed,16439,,fast-first.rst
fast-first (fred_fast routed),sign-off slack check,5.7,0.0,12.3,,,16484,,fast-first.rst
fast-port-slack (fred_fast rebuilt),routed (flow timer at SS; port paths at the sign-off's reference),5.9,0.0,12.2,0,0,16502,,fast-port-slack.rst
fast-signoff (fred_fast),sign-off,6.0,0.0,12.2,0,0,16502,,fast-signoff.rst
signoff-130 (fred),sign-off at a85191c,37.2,0.0,12.2,0,0,16506,,signoff-130.rst
signoff-130 (fred_eco),sign-off at a85191c,37.2,0.0,9.9,0,0,16566,0,signoff-130.rst
signoff-130 (fred_metal),sign-off at a85191c,37.2,0.0,9.9,0,0,16566,0,signoff-130.rst
signoff-130 (fred_fast),sign-off at a85191c,6.0,0.0,12.2,0,0,16502,,signoff-130.rst
tall-first-route,global route of fred_tall at 18943ad,51.2,0.0,10.0,1,not routed,16464,,tall-first-route.rst
tall-first-route (rebuild),global route of fred_tall at 18943ad (rebuilt from synthesis),51.2,0.0,10.0,1,not routed,16464,,tall-first-route.rst
tall-signoff (first),sign-off of fred_tall at e4dda3f,59.0,0.0,12.1,0,0,,,tall-signoff.rst
tall-signoff (second),sign-off of fred_tall at 6f0b38d,68.6,0.0,12.3,0,0,16518,,tall-signoff.rst
signoff-140 (fred),sign-off at 71d6dd9,37.2,0.0,12.2,0,0,16506,,signoff-140.rst
signoff-140 (fred_eco),sign-off at 71d6dd9,37.2,0.0,9.9,0,0,16566,0,signoff-140.rst
signoff-140 (fred_metal),sign-off at 71d6dd9,37.2,0.0,9.9,0,0,16566,0,signoff-140.rst
signoff-140 (fred_fast),sign-off at 71d6dd9,6.0,0.0,12.2,0,0,16502,,signoff-140.rst
signoff-140 (fred_tall),sign-off at 71d6dd9,68.6,0.0,12.3,0,0,16518,,signoff-140.rst
rf64-first-route,global route of fred_rf64 at e35ff16,22.6,0.0,10.0,0,not routed,19778,,rf64-first-route.rst
rf64-first-signoff,sign-off of fred_rf64 at e35ff16,30.7,0.0,12.2,0,0,19821,,rf64-first-signoff.rst
rf64-port-slack,sign-off of fred_rf64 (second layout) at aa7c4e0,48.5,0.0,12.2,0,0,19847,,rf64-port-slack.rst
signoff-150 (fred),sign-off at 0c47192,37.2,0.0,12.2,0,0,16506,,signoff-150.rst
signoff-150 (fred_eco),sign-off at 0c47192,37.2,0.0,9.9,0,0,16566,0,signoff-150.rst
signoff-150 (fred_metal),sign-off at 0c47192,37.2,0.0,9.9,0,0,16566,0,signoff-150.rst
signoff-150 (fred_fast),sign-off at 0c47192,6.0,0.0,12.2,0,0,16502,,signoff-150.rst
signoff-150 (fred_tall),sign-off at 0c47192,68.6,0.0,12.3,0,0,16518,,signoff-150.rst
signoff-150 (fred_rf64),sign-off at 0c47192,48.5,0.0,12.2,0,0,19847,,signoff-150.rst
signoff-151 (fred),sign-off at c607a2e,37.2,0.0,12.2,0,0,16506,,signoff-151.rst
signoff-151 (fred_eco),sign-off at c607a2e,37.2,0.0,9.9,0,0,16566,0,signoff-151.rst
signoff-151 (fred_metal),sign-off at c607a2e,37.2,0.0,9.9,0,0,16566,0,signoff-151.rst
signoff-151 (fred_fast),sign-off at c607a2e,6.0,0.0,12.2,0,0,16502,,signoff-151.rst
signoff-151 (fred_tall),sign-off at c607a2e,68.6,0.0,12.3,0,0,16518,,signoff-151.rst
signoff-151 (fred_rf64),sign-off at c607a2e,48.5,0.0,12.2,0,0,19847,,signoff-151.rst
