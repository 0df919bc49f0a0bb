# written by make from the power stage's report
[frozen]
except = [
  "hold6127",
  "hold6092",
  "hold6089",
  "hold6074",
  "hold6072",
  "hold6106",
  "hold6081",
  "hold6088",
  "hold6105",
  "hold8767",
  "hold6098",
  "hold8727",
  "hold8742",
  "hold6142",
  "hold6177",
  "hold8373",
  "hold8479",
  "hold8536",
  "hold8533",
  "hold8383",
  "hold8543",
  "hold8300",
  "hold8309",
  "hold8331",
  "hold8541",
  "hold8340",
  "hold8507",
  "hold8774",
  "hold8281",
  "hold8512",
  "hold8492",
  "hold8549",
  "hold8511",
  "hold8775",
  "hold8532",
  "hold8776",
  "hold8520",
  "hold8333",
  "hold8394",
  "hold8523",
  "hold8540",
  "hold8362",
  "hold8355",
  "hold8310",
  "hold8515",
  "hold8390",
  "hold8514",
  "hold8525",
  "hold8544",
  "hold8551",
  "hold8513",
  "hold8509",
  "hold8393",
  "hold8517",
  "hold8522",
  "hold8361",
  "hold8351",
  "hold8335",
  "hold8814",
  "hold8819",
  "hold8818",
]
reason = "buffers that the power recovery takes out, whose loads their input nets now drive"
