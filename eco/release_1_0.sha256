5147bd86f9141568e50360f7229d42dc990621b36a9efbfa514adeb8b76327a1  final.def
