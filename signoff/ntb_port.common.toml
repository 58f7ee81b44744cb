# The top's M7 straps feed the partition's M6 supply pins where they cross them. M7 repeats every 10.8 um per net,
# and every copy of the partition stands on a multiple of that pitch, so all four see these points.
[power]
sources.VDD = [
  ["M6", 7.400, 5.400], ["M6", 18.200, 5.400], ["M6", 29.000, 5.400], ["M6", 39.800, 5.400], ["M6", 50.600, 5.400], ["M6", 61.400, 5.400], ["M6", 72.200, 5.400], ["M6", 83.000, 5.400],
  ["M6", 7.400, 14.040], ["M6", 18.200, 14.040], ["M6", 29.000, 14.040], ["M6", 39.800, 14.040], ["M6", 50.600, 14.040], ["M6", 61.400, 14.040], ["M6", 72.200, 14.040], ["M6", 83.000, 14.040],
  ["M6", 7.400, 22.680], ["M6", 18.200, 22.680], ["M6", 29.000, 22.680], ["M6", 39.800, 22.680], ["M6", 50.600, 22.680], ["M6", 61.400, 22.680], ["M6", 72.200, 22.680], ["M6", 83.000, 22.680],
  ["M6", 7.400, 31.320], ["M6", 18.200, 31.320], ["M6", 29.000, 31.320], ["M6", 39.800, 31.320], ["M6", 50.600, 31.320], ["M6", 61.400, 31.320], ["M6", 72.200, 31.320], ["M6", 83.000, 31.320],
  ["M6", 7.400, 39.960], ["M6", 18.200, 39.960], ["M6", 29.000, 39.960], ["M6", 39.800, 39.960], ["M6", 50.600, 39.960], ["M6", 61.400, 39.960], ["M6", 72.200, 39.960], ["M6", 83.000, 39.960],
  ["M6", 7.400, 48.600], ["M6", 18.200, 48.600], ["M6", 29.000, 48.600], ["M6", 39.800, 48.600], ["M6", 50.600, 48.600], ["M6", 61.400, 48.600], ["M6", 72.200, 48.600], ["M6", 83.000, 48.600],
  ["M6", 7.400, 57.240], ["M6", 18.200, 57.240], ["M6", 29.000, 57.240], ["M6", 39.800, 57.240], ["M6", 50.600, 57.240], ["M6", 61.400, 57.240], ["M6", 72.200, 57.240], ["M6", 83.000, 57.240],
  ["M6", 7.400, 65.880], ["M6", 18.200, 65.880], ["M6", 29.000, 65.880], ["M6", 39.800, 65.880], ["M6", 50.600, 65.880], ["M6", 61.400, 65.880], ["M6", 72.200, 65.880], ["M6", 83.000, 65.880],
  ["M6", 7.400, 74.520], ["M6", 18.200, 74.520], ["M6", 29.000, 74.520], ["M6", 39.800, 74.520], ["M6", 50.600, 74.520], ["M6", 61.400, 74.520], ["M6", 72.200, 74.520], ["M6", 83.000, 74.520],
  ["M6", 7.400, 83.160], ["M6", 18.200, 83.160], ["M6", 29.000, 83.160], ["M6", 39.800, 83.160], ["M6", 50.600, 83.160], ["M6", 61.400, 83.160], ["M6", 72.200, 83.160], ["M6", 83.000, 83.160],
  ["M6", 7.400, 91.800], ["M6", 18.200, 91.800], ["M6", 29.000, 91.800], ["M6", 39.800, 91.800], ["M6", 50.600, 91.800], ["M6", 61.400, 91.800], ["M6", 72.200, 91.800], ["M6", 83.000, 91.800],
  ["M6", 7.400, 100.440], ["M6", 18.200, 100.440], ["M6", 29.000, 100.440], ["M6", 39.800, 100.440], ["M6", 50.600, 100.440], ["M6", 61.400, 100.440], ["M6", 72.200, 100.440], ["M6", 83.000, 100.440],
  ["M6", 7.400, 109.080], ["M6", 18.200, 109.080], ["M6", 29.000, 109.080], ["M6", 39.800, 109.080], ["M6", 50.600, 109.080], ["M6", 61.400, 109.080], ["M6", 72.200, 109.080], ["M6", 83.000, 109.080],
  ["M6", 7.400, 117.720], ["M6", 18.200, 117.720], ["M6", 29.000, 117.720], ["M6", 39.800, 117.720], ["M6", 50.600, 117.720], ["M6", 61.400, 117.720], ["M6", 72.200, 117.720], ["M6", 83.000, 117.720],
  ["M6", 7.400, 126.360], ["M6", 18.200, 126.360], ["M6", 29.000, 126.360], ["M6", 39.800, 126.360], ["M6", 50.600, 126.360], ["M6", 61.400, 126.360], ["M6", 72.200, 126.360], ["M6", 83.000, 126.360],
  ["M6", 7.400, 135.000], ["M6", 18.200, 135.000], ["M6", 29.000, 135.000], ["M6", 39.800, 135.000], ["M6", 50.600, 135.000], ["M6", 61.400, 135.000], ["M6", 72.200, 135.000], ["M6", 83.000, 135.000],
  ["M6", 7.400, 143.640], ["M6", 18.200, 143.640], ["M6", 29.000, 143.640], ["M6", 39.800, 143.640], ["M6", 50.600, 143.640], ["M6", 61.400, 143.640], ["M6", 72.200, 143.640], ["M6", 83.000, 143.640],
  ["M6", 7.400, 152.280], ["M6", 18.200, 152.280], ["M6", 29.000, 152.280], ["M6", 39.800, 152.280], ["M6", 50.600, 152.280], ["M6", 61.400, 152.280], ["M6", 72.200, 152.280], ["M6", 83.000, 152.280],
  ["M6", 7.400, 160.920], ["M6", 18.200, 160.920], ["M6", 29.000, 160.920], ["M6", 39.800, 160.920], ["M6", 50.600, 160.920], ["M6", 61.400, 160.920], ["M6", 72.200, 160.920], ["M6", 83.000, 160.920],
  ["M6", 7.400, 169.560], ["M6", 18.200, 169.560], ["M6", 29.000, 169.560], ["M6", 39.800, 169.560], ["M6", 50.600, 169.560], ["M6", 61.400, 169.560], ["M6", 72.200, 169.560], ["M6", 83.000, 169.560],
  ["M6", 7.400, 178.200], ["M6", 18.200, 178.200], ["M6", 29.000, 178.200], ["M6", 39.800, 178.200], ["M6", 50.600, 178.200], ["M6", 61.400, 178.200], ["M6", 72.200, 178.200], ["M6", 83.000, 178.200],
  ["M6", 7.400, 186.840], ["M6", 18.200, 186.840], ["M6", 29.000, 186.840], ["M6", 39.800, 186.840], ["M6", 50.600, 186.840], ["M6", 61.400, 186.840], ["M6", 72.200, 186.840], ["M6", 83.000, 186.840],
  ["M6", 7.400, 195.480], ["M6", 18.200, 195.480], ["M6", 29.000, 195.480], ["M6", 39.800, 195.480], ["M6", 50.600, 195.480], ["M6", 61.400, 195.480], ["M6", 72.200, 195.480], ["M6", 83.000, 195.480],
]
sources.VSS = [
  ["M6", 2.000, 1.080], ["M6", 12.800, 1.080], ["M6", 23.600, 1.080], ["M6", 34.400, 1.080], ["M6", 45.200, 1.080], ["M6", 56.000, 1.080], ["M6", 66.800, 1.080], ["M6", 77.600, 1.080],
  ["M6", 2.000, 9.720], ["M6", 12.800, 9.720], ["M6", 23.600, 9.720], ["M6", 34.400, 9.720], ["M6", 45.200, 9.720], ["M6", 56.000, 9.720], ["M6", 66.800, 9.720], ["M6", 77.600, 9.720],
  ["M6", 2.000, 18.360], ["M6", 12.800, 18.360], ["M6", 23.600, 18.360], ["M6", 34.400, 18.360], ["M6", 45.200, 18.360], ["M6", 56.000, 18.360], ["M6", 66.800, 18.360], ["M6", 77.600, 18.360],
  ["M6", 2.000, 27.000], ["M6", 12.800, 27.000], ["M6", 23.600, 27.000], ["M6", 34.400, 27.000], ["M6", 45.200, 27.000], ["M6", 56.000, 27.000], ["M6", 66.800, 27.000], ["M6", 77.600, 27.000],
  ["M6", 2.000, 35.640], ["M6", 12.800, 35.640], ["M6", 23.600, 35.640], ["M6", 34.400, 35.640], ["M6", 45.200, 35.640], ["M6", 56.000, 35.640], ["M6", 66.800, 35.640], ["M6", 77.600, 35.640],
  ["M6", 2.000, 44.280], ["M6", 12.800, 44.280], ["M6", 23.600, 44.280], ["M6", 34.400, 44.280], ["M6", 45.200, 44.280], ["M6", 56.000, 44.280], ["M6", 66.800, 44.280], ["M6", 77.600, 44.280],
  ["M6", 2.000, 52.920], ["M6", 12.800, 52.920], ["M6", 23.600, 52.920], ["M6", 34.400, 52.920], ["M6", 45.200, 52.920], ["M6", 56.000, 52.920], ["M6", 66.800, 52.920], ["M6", 77.600, 52.920],
  ["M6", 2.000, 61.560], ["M6", 12.800, 61.560], ["M6", 23.600, 61.560], ["M6", 34.400, 61.560], ["M6", 45.200, 61.560], ["M6", 56.000, 61.560], ["M6", 66.800, 61.560], ["M6", 77.600, 61.560],
  ["M6", 2.000, 70.200], ["M6", 12.800, 70.200], ["M6", 23.600, 70.200], ["M6", 34.400, 70.200], ["M6", 45.200, 70.200], ["M6", 56.000, 70.200], ["M6", 66.800, 70.200], ["M6", 77.600, 70.200],
  ["M6", 2.000, 78.840], ["M6", 12.800, 78.840], ["M6", 23.600, 78.840], ["M6", 34.400, 78.840], ["M6", 45.200, 78.840], ["M6", 56.000, 78.840], ["M6", 66.800, 78.840], ["M6", 77.600, 78.840],
  ["M6", 2.000, 87.480], ["M6", 12.800, 87.480], ["M6", 23.600, 87.480], ["M6", 34.400, 87.480], ["M6", 45.200, 87.480], ["M6", 56.000, 87.480], ["M6", 66.800, 87.480], ["M6", 77.600, 87.480],
  ["M6", 2.000, 96.120], ["M6", 12.800, 96.120], ["M6", 23.600, 96.120], ["M6", 34.400, 96.120], ["M6", 45.200, 96.120], ["M6", 56.000, 96.120], ["M6", 66.800, 96.120], ["M6", 77.600, 96.120],
  ["M6", 2.000, 104.760], ["M6", 12.800, 104.760], ["M6", 23.600, 104.760], ["M6", 34.400, 104.760], ["M6", 45.200, 104.760], ["M6", 56.000, 104.760], ["M6", 66.800, 104.760], ["M6", 77.600, 104.760],
  ["M6", 2.000, 113.400], ["M6", 12.800, 113.400], ["M6", 23.600, 113.400], ["M6", 34.400, 113.400], ["M6", 45.200, 113.400], ["M6", 56.000, 113.400], ["M6", 66.800, 113.400], ["M6", 77.600, 113.400],
  ["M6", 2.000, 122.040], ["M6", 12.800, 122.040], ["M6", 23.600, 122.040], ["M6", 34.400, 122.040], ["M6", 45.200, 122.040], ["M6", 56.000, 122.040], ["M6", 66.800, 122.040], ["M6", 77.600, 122.040],
  ["M6", 2.000, 130.680], ["M6", 12.800, 130.680], ["M6", 23.600, 130.680], ["M6", 34.400, 130.680], ["M6", 45.200, 130.680], ["M6", 56.000, 130.680], ["M6", 66.800, 130.680], ["M6", 77.600, 130.680],
  ["M6", 2.000, 139.320], ["M6", 12.800, 139.320], ["M6", 23.600, 139.320], ["M6", 34.400, 139.320], ["M6", 45.200, 139.320], ["M6", 56.000, 139.320], ["M6", 66.800, 139.320], ["M6", 77.600, 139.320],
  ["M6", 2.000, 147.960], ["M6", 12.800, 147.960], ["M6", 23.600, 147.960], ["M6", 34.400, 147.960], ["M6", 45.200, 147.960], ["M6", 56.000, 147.960], ["M6", 66.800, 147.960], ["M6", 77.600, 147.960],
  ["M6", 2.000, 156.600], ["M6", 12.800, 156.600], ["M6", 23.600, 156.600], ["M6", 34.400, 156.600], ["M6", 45.200, 156.600], ["M6", 56.000, 156.600], ["M6", 66.800, 156.600], ["M6", 77.600, 156.600],
  ["M6", 2.000, 165.240], ["M6", 12.800, 165.240], ["M6", 23.600, 165.240], ["M6", 34.400, 165.240], ["M6", 45.200, 165.240], ["M6", 56.000, 165.240], ["M6", 66.800, 165.240], ["M6", 77.600, 165.240],
  ["M6", 2.000, 173.880], ["M6", 12.800, 173.880], ["M6", 23.600, 173.880], ["M6", 34.400, 173.880], ["M6", 45.200, 173.880], ["M6", 56.000, 173.880], ["M6", 66.800, 173.880], ["M6", 77.600, 173.880],
  ["M6", 2.000, 182.520], ["M6", 12.800, 182.520], ["M6", 23.600, 182.520], ["M6", 34.400, 182.520], ["M6", 45.200, 182.520], ["M6", 56.000, 182.520], ["M6", 66.800, 182.520], ["M6", 77.600, 182.520],
  ["M6", 2.000, 191.160], ["M6", 12.800, 191.160], ["M6", 23.600, 191.160], ["M6", 34.400, 191.160], ["M6", 45.200, 191.160], ["M6", 56.000, 191.160], ["M6", 66.800, 191.160], ["M6", 77.600, 191.160],
]

# the partition's port budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["egr_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["rst_n", "mreq_*", "mfill_*", "cfg_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the top's bench runs the whole cluster, so the top's SRAMs need their models here too
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL holds scan_out low"
